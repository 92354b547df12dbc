#!/usr/bin/env python3
# Speed grade pipeline proofs

import argparse
import os
import re
import signal
import subprocess
import sys
import time


def stop(text):
    print(f"grade125 proofs: FAIL {text}")
    sys.exit(1)


def sections(sby):
    found = {}
    section = None
    for line in open(sby):
        line = line.strip()
        if line.startswith("["):
            section = line
            found.setdefault(section, [])
        elif section and line and not line.startswith("#"):
            found[section].append(line)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sby", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find the tasks and their sources
    if not os.path.isfile(args.sby):
        stop(f"{args.sby} does not exist")
    listed = sections(args.sby)
    tasks = listed.get("[tasks]", [])
    files = [line.split()[-1] for line in listed.get("[files]", [])]
    if not tasks or not files:
        stop(f"{args.sby} lists no tasks or no files")
    for path in files:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
        print(f"grade125 proofs: reading {path}")

    # Prove each task, each in a session of its own so that a time-out ends its solvers
    failures = []
    for task in tasks:
        workdir = os.path.join(args.out, task)
        log = os.path.join(args.out, f"{task}.log")
        print(f"grade125 proofs: running sby task {task} ...")
        start = time.monotonic()
        try:
            process = subprocess.Popen(["sby", "-f", "-d", workdir, args.sby, task], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, start_new_session=True)
        except FileNotFoundError:
            stop("sby not found")
        try:
            output, _ = process.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            stop(f"sby task {task} ran past {args.timeout:g} s, so it is undecided")
        with open(log, "w") as handle:
            handle.write(output)
        verdicts = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
        if not verdicts:
            stop(f"sby task {task} gave no verdict (exit {process.returncode}), see {log}")
        status = verdicts[-1][0]
        if status == "PASS" and process.returncode != 0:
            stop(f"sby task {task} says PASS but exits {process.returncode}, see {log}")
        print(f"grade125 proofs: task {task} {status} in {time.monotonic() - start:.1f} s")
        if status != "PASS":
            names = sorted(set(re.findall(r"Assert failed in \S+ (\S+)", output)))
            failures.append(f"{task} ({', '.join(names) if names else status}, see {log})")

    if failures:
        stop("not proven: " + "; ".join(failures))
    print(f"grade125 proofs: passed, {len(tasks)} tasks")


if __name__ == "__main__":
    main()
