# Coypu-HCU: do the committed run records hold what the run wrote?
#
# make signoff RECORD=--record writes each level's figures into runs/signoff.csv
# and each own check's record into runs/. Anything that changes those files in the
# checkout while the run goes on (a reset or checkout of the working tree) loses
# what the run wrote, and the loss shows only when a later run compares with the
# record. This script runs after both sign-off chains and fails when
#   - a level's rows in the record differ from the figures in its run's
#     report.json (at the six significant digits that the record keeps), or the
#     record has no row for it;
#   - a record file under runs/ differs from the copy that its check left in the
#     build folder.

import argparse
import csv
import filecmp
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--run", action="append", default=[], help="a sign-off run folder's report.json")
    parser.add_argument("--copy", action="append", default=[], help="COMMITTED=BUILT: a record and its check's copy")
    args = parser.parse_args()
    problems = []

    # Figures of each run against the record's rows
    try:
        with open(args.record, newline="") as handle:
            rows = list(csv.DictReader(handle))
        recorded = {}
        for row in rows:
            recorded.setdefault(row["name"], {})[row["figure"]] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        print(f"records_kept: FAIL, cannot read {args.record}: {error}")
        sys.exit(1)
    for path in args.run:
        try:
            with open(path) as handle:
                report = json.load(handle)
            name, figures = report["name"], report["figures"]
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        kept = recorded.get(name, {})
        if not kept:
            problems.append(f"{args.record} has no row for {name}")
            continue
        for figure, value in sorted(kept.items()):
            if figure not in figures:
                problems.append(f"{name} {figure}: recorded as {value:.6g}, not in {path}")
            elif float(f"{figures[figure]:.6g}") != value:
                problems.append(f"{name} {figure}: recorded as {value:.6g}, the run gave {figures[figure]:.6g} ({path})")
        print(f"records_kept: {name}: {len(kept)} recorded figures compared with {path}")

    # Record files against their checks' copies
    for pair in args.copy:
        committed, _, built = pair.partition("=")
        try:
            same = filecmp.cmp(committed, built, shallow=False)
        except OSError as error:
            problems.append(f"cannot compare {committed} with {built}: {error}")
            continue
        if not same:
            problems.append(f"{committed} differs from its check's copy {built}")
        print(f"records_kept: {committed} {'equals' if same else 'differs from'} {built}")

    for problem in problems:
        print(f"records_kept: FAIL {problem}")
    if problems or not (args.run or args.copy):
        print(f"records_kept: FAIL, {len(problems)} problems" if problems else "records_kept: FAIL, nothing to compare")
        sys.exit(1)
    print("records_kept: passed")


if __name__ == "__main__":
    main()
