#!/usr/bin/env bash
# Bad inputs of the clock gate activity check

set -u
cd "$(dirname "$0")/../../.."

DESIGN=build/lp/design.json
LIMITS=flow/checks/gating_limits.tsv
BAD=build/lp/gating_bad
THREADS=${THREADS:-4}
status=0

if [ ! -f "$DESIGN" ]; then
  echo "gating bad inputs: $DESIGN is missing, run make build/lp/design.json first"
  exit 1
fi
rm -rf "$BAD"
mkdir -p "$BAD"

# Hold the slope stage's gate open in a scratch copy of the sources
echo "gating bad inputs: applying tests/cases/lp/mutant_gate_stuck_open.patch to $BAD/src"
cp -r build/lp/src "$BAD/src"
if ! patch -p4 --forward --no-backup-if-mismatch -r - -d "$BAD/src" < tests/cases/lp/mutant_gate_stuck_open.patch; then
  echo "gating bad inputs: the mutant patch does not apply"
  exit 1
fi

# Expect the check to fail on the open gate, with the bench passing
python3 flow/checks/expect_failure.py --name "gate held open" \
  --says "gating: FAIL gate u_datapath.u_lane0.u_corrector.u_slope_gate enabled 1.0000" \
  --log "$BAD/stuck_open.log" -- \
  python3 flow/checks/gating.py --design "$BAD/src" --limits "$LIMITS" --out "$BAD/stuck_open" --threads "$THREADS" \
  || status=1
grep "^gating: \(bench says\|FAIL\)" "$BAD/stuck_open.log"

# Run every run of the locked bench on the mutant's build
bench="$BAD/stuck_open/obj/bench"
if [ -x "$bench" ]; then
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN" |
  while read -r plusargs; do
    # shellcheck disable=SC2086
    verdict=$(timeout 900 "$bench" $plusargs 2>&1 | grep "^BENCH " | tr '\n' ' ')
    echo "gating bad inputs: mutant, bench $plusargs: ${verdict:-no verdict}"
  done | tee "$BAD/stuck_open_bench.log"
  runs=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
  passed=$(grep -c "BENCH PASS $" "$BAD/stuck_open_bench.log")
  echo "gating bad inputs: mutant passed $passed of $runs bench runs"
  if [ "$passed" -ne "$runs" ]; then
    echo "gating bad inputs: the locked bench fails the mutant, so it is no test of the check alone"
    status=1
  fi
else
  echo "gating bad inputs: no mutant build at $bench"
  status=1
fi

# Drop one gate's row from the limits
grep -v "^u_datapath.u_lane1.u_hist.u_copy_gate	" "$LIMITS" > "$BAD/missing_row.tsv"
python3 flow/checks/expect_failure.py --name "limits without a gate's row" \
  --says "gating: FAIL gate u_datapath.u_lane1.u_hist.u_copy_gate has no row" \
  --log "$BAD/missing_row.log" -- \
  python3 flow/checks/gating.py --design "$DESIGN" --limits "$BAD/missing_row.tsv" --out "$BAD/missing_row" \
  --threads "$THREADS" || status=1
grep "^gating: FAIL" "$BAD/missing_row.log"

if [ "$status" -ne 0 ]; then
  echo "gating bad inputs: FAIL"
  exit 1
fi
echo "gating bad inputs: both caught"
