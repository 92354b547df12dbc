#!/bin/sh
# Bad inputs for the power scripts

set -u
signoff=${1:-build/signoff/eco3}
# Take the folder as an absolute path, since the cases link to its files
signoff=$(cd "$signoff" && pwd) || { echo "power bad inputs: sign-off folder ${1:-build/signoff/eco3} not found"; exit 1; }
work=${2:-build/power/bad}
liberty=${3:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
expect="python3 flow/checks/expect_failure.py"
failed=0

case_of() {
  mkdir -p "$work/$1/power" "$work/$1/activity" "$work/$1/layout"
  for file in report.json power/instances.tsv activity/activity.tcl layout/final.v; do
    ln -sf "$signoff/$file" "$work/$1/$file"
  done
}

check() {
  $expect "$@" || failed=$((failed + 1))
}

mkdir -p "$work"
echo "power bad inputs: sign-off folder $signoff, work folder $work"

# Write the good tree table
POWER_DB=$signoff/layout/final.odb POWER_TREE=$work/tree.tsv openroad -no_init -threads 1 -exit \
  flow/scripts/clock_levels.tcl > "$work/tree.log" 2>&1 || { echo "power bad inputs: good tree table failed"; exit 1; }

# Breakdown without report.json
case_of no_report
rm "$work/no_report/report.json"
check --name "breakdown without report.json" --says "report.json does not exist" --log "$work/no_report.log" -- \
  python3 flow/scripts/power_breakdown.py --signoff "$work/no_report" --tree "$work/tree.tsv" \
  --out "$work/no_report.rst" --title "Bad input"

# Breakdown on an activity file cut inside a line
case_of truncated
head -c 3000000 "$signoff/activity/activity.tcl" > "$work/truncated/activity/activity.tcl.part"
rm "$work/truncated/activity/activity.tcl"
mv "$work/truncated/activity/activity.tcl.part" "$work/truncated/activity/activity.tcl"
check --name "breakdown on a truncated activity file" --says "has no foreach loop" --log "$work/truncated.log" -- \
  python3 flow/scripts/power_breakdown.py --signoff "$work/truncated" --tree "$work/tree.tsv" \
  --out "$work/truncated.rst" --title "Bad input"

# Breakdown on an activity file with a broken line
case_of broken_line
rm "$work/broken_line/activity/activity.tcl"
awk 'NR == 5000 { sub(/\} *$/, "") } { print }' "$signoff/activity/activity.tcl" > "$work/broken_line/activity/activity.tcl"
check --name "breakdown on an unparsed activity line" --says "activity.tcl:5000 does not parse" \
  --log "$work/broken_line.log" -- \
  python3 flow/scripts/power_breakdown.py --signoff "$work/broken_line" --tree "$work/tree.tsv" \
  --out "$work/broken_line.rst" --title "Bad input"

# Breakdown with an instance whose pins have no activity
case_of unannotated
rm "$work/unannotated/activity/activity.tcl"
grep -v -F '::so::activity(u_datapath.u_lane0.u_window.check_data\[7\].' "$signoff/activity/activity.tcl" \
  > "$work/unannotated/activity/activity.tcl"
removed=$(($(wc -l < "$signoff/activity/activity.tcl") - $(wc -l < "$work/unannotated/activity/activity.tcl")))
echo "power bad inputs: removed $removed activity lines of u_datapath.u_lane0.u_window.check_data[7]"
[ "$removed" -eq 6 ] || { echo "power bad inputs: the unannotated case removed $removed lines, expected 6"; failed=$((failed + 1)); }
check --name "breakdown with an unannotated register" --says "check_data[7] (sg13g2_sdfrbpq_1) has no pin activity" \
  --log "$work/unannotated.log" -- \
  python3 flow/scripts/power_breakdown.py --signoff "$work/unannotated" --tree "$work/tree.tsv" \
  --out "$work/unannotated.rst" --title "Bad input"

# Breakdown with a tree table that lacks a register
grep -v -F 'u_datapath.u_rebuild.lane1_pending	' "$work/tree.tsv" > "$work/tree_short.tsv"
case_of tree_short
check --name "breakdown with a register off the tree table" --says "register u_datapath.u_rebuild.lane1_pending is not on the clock tree table" \
  --log "$work/tree_short.log" -- \
  python3 flow/scripts/power_breakdown.py --signoff "$work/tree_short" --tree "$work/tree_short.tsv" \
  --out "$work/tree_short.rst" --title "Bad input"

# Clock levels on a database without hclk
openroad -python -no_init -exit tests/cases/power/drop_clock_port.py "$signoff/layout/final.odb" "$work/no_hclk.odb" hclk \
  > "$work/no_hclk_make.log" 2>&1 || { echo "power bad inputs: could not write the case database"; failed=$((failed + 1)); }
check --name "clock levels without hclk" --says "block terminal hclk is missing" --log "$work/no_hclk.log" -- \
  env POWER_DB="$work/no_hclk.odb" POWER_TREE="$work/no_hclk.tsv" openroad -no_init -threads 1 -exit flow/scripts/clock_levels.tcl

# Idle estimate with constraints that define no clock
libs="$liberty $signoff/power/macro0.lib $signoff/power/macro1.lib $signoff/power/macro2.lib"
check --name "idle estimate without clocks" --says "the constraints define no clock" --log "$work/idle_no_clock.log" -- \
  env IDLE_DB="$signoff/layout/final.odb" IDLE_SPEF="$signoff/parasitics/typ_1p20V_25C.spef" \
  IDLE_SDC="$signoff/power/ports.sdc" IDLE_LIBS="$libs" IDLE_OUT="$work/idle_no_clock.tsv" \
  openroad -no_init -threads 1 -exit flow/scripts/idle_power.tcl

# Idle estimate with a truncated duty file
check --name "idle estimate on a truncated duty file" --says "cannot parse" --log "$work/idle_truncated.log" -- \
  env IDLE_DB="$signoff/layout/final.odb" IDLE_SPEF="$signoff/parasitics/typ_1p20V_25C.spef" \
  IDLE_SDC="$signoff/power/mode.sdc $signoff/power/ports.sdc" IDLE_LIBS="$libs" \
  IDLE_DUTY="$work/truncated/activity/activity.tcl" IDLE_OUT="$work/idle_truncated.tsv" \
  openroad -no_init -threads 1 -exit flow/scripts/idle_power.tcl

if [ "$failed" -ne 0 ]; then
  echo "power bad inputs: $failed not caught"
  exit 1
fi
echo "power bad inputs: all caught"
