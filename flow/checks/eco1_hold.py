# Register file hold proof

import argparse
import os
import re
import signal
import subprocess
import sys
import time


def stop(text):
    print(f"eco1 hold: FAIL {text}")
    sys.exit(1)


def listed_files(sby):
    files = []
    section = None
    for line in open(sby):
        line = line.strip()
        if line.startswith("["):
            section = line
        elif section == "[files]" and line and not line.startswith("#"):
            files.append(line.split()[-1])
    return files


def run_task(sby, out, task, timeout):
    workdir = os.path.join(out, task)
    log = os.path.join(out, f"{task}.log")
    print(f"eco1 hold: running sby task {task} ...")
    start = time.monotonic()

    # Run sby in a session of its own, so that a time-out also ends its solvers
    try:
        process = subprocess.Popen(["sby", "-f", "-d", workdir, sby, task], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except FileNotFoundError:
        stop("sby not found")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        stop(f"sby task {task} ran past {timeout:g} s, so the proof is undecided")
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(output)

    # Read the verdict from the last DONE line
    lines = output.splitlines()
    verdicts = [re.search(r"DONE \((\w+), rc=(\d+)\)", line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if not verdicts:
        tail = lines[-1].strip() if lines else "no output"
        stop(f"sby task {task} gave no verdict (exit {process.returncode}, last line '{tail}'), see {log}")
    status = verdicts[-1].group(1)
    if status == "PASS" and process.returncode != 0:
        stop(f"sby task {task} says PASS but exits {process.returncode}, see {log}")
    print(f"eco1 hold: task {task} {status} in {seconds:.1f} s")
    return status, lines, log


def report_errors(lines):
    messages = [re.sub(r"^SBY \S+ \[[^\]]*\] [\w.]+: ", "", line) for line in lines]
    first = next((index for index, line in enumerate(messages) if "ERROR" in line), None)
    if first is None:
        return
    for line in messages[first:first + 6]:
        if line.startswith("finished") or line.startswith("SBY "):
            break
        print(f"eco1 hold: sby says {line[:200]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sby", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find the proof and its sources
    if not os.path.isfile(args.sby):
        stop(f"{args.sby} does not exist")
    files = listed_files(args.sby)
    if not files:
        stop(f"{args.sby} lists no files")
    for path in files:
        if not os.path.isfile(os.path.expandvars(path)):
            stop(f"{path} does not exist")
        print(f"eco1 hold: reading {path}")

    # Prove that a quiet cycle changes no flop but irq_level
    status, lines, log = run_task(args.sby, args.out, "hold", args.timeout)
    if status == "FAIL":
        failed = [re.search(r"failed assertion .*?hold\.(\w+)_held at (\S+) step (\d+)", line) for line in lines]
        failed = [match for match in failed if match]
        if not failed:
            stop(f"the proof failed on no named flop, see {log}")
        trace = [re.search(r"counterexample trace \[\w+\]: (\S+)", line) for line in lines]
        trace = [match.group(1) for match in trace if match]
        for match in failed:
            print(f"eco1 hold: {match.group(1)}_held failed at {match.group(2)} step {match.group(3)}")
        names = ", ".join(sorted({match.group(1) for match in failed}))
        stop(f"{names} would load a new value in a cycle without register_write, rebuild_done, timeout or reset"
             + (f", trace {trace[0]}" if trace else ""))
    if status != "PASS":
        report_errors(lines)
        stop(f"the proof ended {status}, so it is not proven, see {log}")

    # Reach a level change in a quiet cycle, so that the proof is not vacuous
    status, lines, log = run_task(args.sby, args.out, "reach", args.timeout)
    if status != "PASS":
        report_errors(lines)
        stop(f"no quiet cycle that changes the interrupt level was reached ({status}), so the proof may hold "
             f"vacuously, see {log}")
    reached = [re.search(r"reached cover statement .*? step (\d+)", line) for line in lines]
    reached = [match for match in reached if match]
    if not reached:
        stop(f"the cover task passed without a reached cover statement, see {log}")
    print(f"eco1 hold: level change in a quiet cycle reached at step {reached[0].group(1)}")
    print("eco1 hold: passed")


if __name__ == "__main__":
    main()
