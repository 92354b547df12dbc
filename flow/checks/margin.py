# Setup margin per stage

import argparse
import os
import re
import statistics
import sys

NEAR_CRITICAL = 0.5
WORST_CASES = 5
NETS_PER_CASE = 3


def stop(text):
    print(f"margin: FAIL {text}")
    print("margin: stopped, nothing further can be judged")
    sys.exit(1)


def read_slacks(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    slacks = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            stop(f"{path}:{number}: cannot parse '{line}'")
    if not slacks:
        stop(f"{path} has no endpoints")
    return slacks


def read_paths(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    paths = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        try:
            endpoint, _, pin, arrival, net = fields
            paths.setdefault(endpoint, []).append((pin, float(arrival), net))
        except ValueError:
            stop(f"{path}:{number}: cannot parse '{line}'")
    if not paths:
        stop(f"{path} has no paths")
    return paths


def read_setting(path, name):
    """The last value that the file, or a file that it sources first, gives the setting."""
    value = None
    for line in open(path).read().splitlines():
        sourced = re.match(r"^source\s+(\S+)\s*$", line)
        if sourced:
            sourced_value = read_setting(sourced.group(1), name)
            value = value if sourced_value is None else sourced_value
            continue
        match = re.match(r"^set\s+" + re.escape(name) + r"\s+(\S+)\s*$", line)
        if match:
            value = float(match.group(1))
    return value


def hops(points):
    """Delay from each net's driving cell input to its load pin, by net."""
    result = {}
    for index in range(2, len(points), 2):
        _, start, _ = points[index - 2]
        pin, arrival, net = points[index]
        result[net] = arrival - start
    return result


def explain(endpoint, stage_slack, routed_slack, stage_paths, routed_paths):
    """The launch clock, the data nets and the capture side that moved between the two paths."""
    stage_points = stage_paths.get(endpoint)
    routed_points = routed_paths.get(endpoint)
    if not stage_points or not routed_points:
        return "path not written at both stages"
    launch = routed_points[0][1] - stage_points[0][1]
    data = (routed_points[-1][1] - routed_points[0][1]) - (stage_points[-1][1] - stage_points[0][1])
    stage_hops = hops(stage_points)
    routed_hops = hops(routed_points)
    shared = set(stage_hops) & set(routed_hops)
    if stage_points[0][0] != routed_points[0][0]:
        start = f"starts at {routed_points[0][0]} after extraction, {stage_points[0][0]} at the stage"
    else:
        start = f"from {routed_points[0][0]}"
    moved = sorted(shared, key=lambda net: stage_hops[net] - routed_hops[net])[:NETS_PER_CASE]
    nets = ", ".join(f"{net} {routed_hops[net] - stage_hops[net]:+.3f}" for net in moved)
    new = len(routed_hops) - len(shared)
    capture = (routed_slack - stage_slack) + launch + data
    return (f"{start}, launch clock {launch:+.3f} ns, data {data:+.3f} ns, capture clock and setup {capture:+.3f} ns; "
            f"slowest nets {nets}"
            + (f"; {new} nets not on the stage's path" if new else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=SLACK_FILE=PATH_FILE=SETTING, in flow order")
    parser.add_argument("--routed", required=True, help="endpoint slacks of the routed layout after extraction")
    parser.add_argument("--routed-paths", required=True, help="paths of the routed layout after extraction")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--margins-from", required=True, help="the layout that the flow's margins were derived on")
    parser.add_argument("--report", required=True)
    parser.add_argument("--record")
    args = parser.parse_args()

    # Read the routed layout's extracted slacks
    routed = read_slacks(args.routed)
    routed_paths = read_paths(args.routed_paths)
    failing = {pin for pin, slack in routed.items() if slack < 0}
    print(f"margin: {len(routed)} endpoints after extraction of the routed layout, worst {min(routed.values()):.3f} ns, "
          f"{len(failing)} failing")

    rows = []
    misses = []
    cases = []
    for entry in args.stage:
        try:
            name, path, path_file, setting = entry.split("=", 3)
        except ValueError:
            stop(f"cannot parse --stage {entry}")
        stage = read_slacks(path)
        stage_paths = read_paths(path_file)
        common = sorted(set(stage) & set(routed))
        if len(common) < 0.9 * len(routed):
            stop(f"{name}: only {len(common)} of {len(routed)} endpoints found at this stage")
        lost = failing - set(common)
        if lost:
            stop(f"{name}: {len(lost)} endpoints that fail after extraction are not timed at this stage, "
                 f"for example {sorted(lost)[0]}")

        # Derive the least margin that keeps every failing endpoint out
        # An endpoint is kept out when its slack at the stage is below the margin.
        worst = min(stage[pin] for pin in common)
        failing_slacks = [stage[pin] for pin in failing]
        least = max(failing_slacks) + 0.001 if failing_slacks else None

        # Measure the optimism of the near-critical endpoints
        near = [pin for pin in common if stage[pin] <= worst + NEAR_CRITICAL]
        optimism = sorted(stage[pin] - routed[pin] for pin in near)
        high = optimism[min(len(optimism) - 1, int(0.95 * len(optimism)))]

        # Judge the flow's margin
        flow_margin = read_setting(args.setup, setting)
        if flow_margin is None:
            stop(f"{name}: {setting} is not set in {args.setup}")
        escaped = [pin for pin in common if stage[pin] >= flow_margin and routed[pin] < 0]
        met = sum(1 for pin in common if stage[pin] >= flow_margin)
        row = {
            "stage": name, "endpoints": len(common), "worst": worst, "near": len(near),
            "median": statistics.median(optimism), "high": high, "largest": optimism[-1], "least": least,
            "setting": setting, "flow": flow_margin, "met": met, "escaped": len(escaped),
        }
        rows.append(row)
        least_text = f"{least:.3f} ns" if least is not None else "none needed (no endpoint fails)"
        print(f"margin: {name}: {len(common)} endpoints, worst {worst:.3f} ns; {len(near)} near-critical, optimism "
              f"median {row['median']:+.3f}, 95 % {high:+.3f}, largest {optimism[-1]:+.3f} ns; least margin {least_text}; "
              f"flow margin {flow_margin:.3f} ns ({setting}), {met} endpoints met it, {len(escaped)} of them fail after "
              "extraction")
        if escaped:
            first = min(escaped, key=lambda pin: routed[pin])
            misses.append(f"{name}: {len(escaped)} endpoints met the flow's margin of {flow_margin:.3f} ns and fail "
                          f"after extraction, worst {first} ({stage[first]:.3f} ns at the stage, {routed[first]:.3f} ns after)")

        # Explain the most optimistic near-critical endpoints
        for pin in sorted(near, key=lambda pin: routed[pin] - stage[pin])[:WORST_CASES]:
            cases.append(f"{name}: {pin} {stage[pin]:.3f} ns at the stage, {routed[pin]:.3f} ns after extraction "
                         f"({stage[pin] - routed[pin]:+.3f}): {explain(pin, stage[pin], routed[pin], stage_paths, routed_paths)}")

    for text in cases:
        print(f"margin: case {text}")

    # Write the report and the record
    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Stage",
        "     - Worst slack (ns)",
        f"     - Near-critical endpoints (within {NEAR_CRITICAL} ns)",
        "     - Optimism, median / 95 % / largest (ns)",
        "     - Least margin (ns)",
        "     - Flow margin (ns)",
        "     - Endpoints that met it",
        "     - Of those, fail after extraction",
    ]
    for row in rows:
        table += [f"   * - {row['stage']}", f"     - {row['worst']:.3f}", f"     - {row['near']}",
                  f"     - {row['median']:+.3f} / {row['high']:+.3f} / {row['largest']:+.3f}",
                  f"     - {row['least']:.3f}" if row["least"] is not None else "     - none needed",
                  f"     - {row['flow']:.3f}", f"     - {row['met']}", f"     - {row['escaped']}"]
    summary = f"{len(routed)} endpoints after extraction, worst {min(routed.values()):.3f} ns, {len(failing)} failing"
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"Setup margin per stage against extraction of the routed layout\n{args.run}\n{summary}\n\n")
        report.write("\n".join(table) + "\n\nMost optimistic near-critical endpoints\n")
        report.write("\n".join(cases) + "\n\n")
        report.write(("\n".join(misses) if misses else "all passed") + "\n")
    print(f"margin: wrote {args.report}")
    if args.record:
        with open(args.record, "w") as record:
            title = "Setup margin per stage"
            record.write(f"{title}\n{'=' * len(title)}\n\n")
            record.write("This file is generated by flow/checks/margin.py (make check-margin). Do not edit it.\n\n")
            record.write(
                "Each stage's endpoint slack at the slow corner is compared with the same endpoint's slack on the "
                f"routed, filled layout before the ECO, extracted with the kit's rules ({args.run}). {summary}. "
                "The least margin is the smallest one that keeps every endpoint failing after extraction below it "
                "at the stage. The optimism is the stage's slack minus the extracted slack, over the endpoints within "
                f"{NEAR_CRITICAL} ns of the stage's worst. An endpoint that met the flow's margin at a stage and "
                "fails after extraction is a miss.\n\n")
            record.write(f"The flow's margins were derived on {args.margins_from}.\n\n")
            record.write("\n".join(table) + "\n\n")
            record.write("The most optimistic near-critical endpoints, with the launch clock, data and the three nets "
                         "whose delay grew most after extraction (ns):\n\n")
            record.write("\n".join(f"- {text}" for text in cases) + "\n")
        print(f"margin: wrote {args.record}")
    for text in misses:
        print(f"margin: FAIL {text}")
    if misses:
        sys.exit(1)
    print("margin: passed")


if __name__ == "__main__":
    main()
