#!/usr/bin/env bash
# Lockstep check on its bad inputs

set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/checks/lockstep_bad}
python=${PYTHON:-python3}
cycles=${CYCLES:-50000}
caught=0

# Build release 1.3's RTL from the sources and its ECO patches
rm -rf "$out"
mkdir -p "$out/release13"
cp -r rtl "$out/release13/"
for patch in eco/eco1/rtl.patch eco/eco3/rtl.patch; do
  patch -s -p1 --forward --no-backup-if-mismatch -r - -d "$out/release13" < "$patch"
done
echo "lockstep bad inputs: release 1.3 RTL in $out/release13/rtl"

# Expect each one-line mutant of release 1.3 to fail with its symptom
# The unreset output register is run in Icarus, because only a four-state simulator shows its X.
while read -r name simulator says; do
  mkdir -p "$out/$name"
  cp -r "$out/release13/rtl" "$out/$name/"
  patch -s -p1 --forward --no-backup-if-mismatch -r - -d "$out/$name" < "tests/cases/lockstep/$name.patch"
  "$python" flow/checks/expect_failure.py --name "lockstep $name" --says "lockstep: FAIL first $says" \
    --log "$out/$name.log" -- "$python" flow/checks/lockstep.py --simulator "$simulator" \
    --reference "$out/release13/rtl" --design "$out/$name/rtl" --cycles "$cycles" --out "$out/$name/run"
  caught=$((caught + 1))
done <<'CASES'
lane_read_enable verilator mismatch
window_data_mask verilator mismatch
window_data_no_reset icarus unknown value
CASES

# Expect a run too short for its coverage goals to fail
"$python" flow/checks/expect_failure.py --name "lockstep short run" --says "coverage goals missed" \
  --log "$out/short.log" -- "$python" flow/checks/lockstep.py --reference "$out/release13/rtl" \
  --design "$out/release13/rtl" --cycles 20000 --out "$out/short"
caught=$((caught + 1))

# Expect a missing design folder to fail
"$python" flow/checks/expect_failure.py --name "lockstep missing design" --says "is not a folder" \
  --log "$out/missing.log" -- "$python" flow/checks/lockstep.py --reference "$out/release13/rtl" \
  --design "$out/missing/rtl" --out "$out/missing"
caught=$((caught + 1))

echo "lockstep bad inputs: $caught caught"
