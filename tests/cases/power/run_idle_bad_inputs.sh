#!/bin/sh
# Bad inputs for the idle state and the idle estimate

set -u
signoff=${1:-build/signoff/eco3}
design=${2:-build/eco3/src/design.json}
synth_log=${3:-build/flow/logs/1_synth.log}
work=${4:-build/power/idle_bad}
liberty=${5:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
shift $(($# < 5 ? $# : 5))
registers="$*"
expect="python3 flow/checks/expect_failure.py"
libs="$liberty $signoff/power/macro0.lib $signoff/power/macro1.lib $signoff/power/macro2.lib"
failed=0

check() {
  $expect "$@" || failed=$((failed + 1))
}

state() {
  out=$1
  shift
  python3 flow/scripts/idle_state.py --design "$design" --netlist "$signoff/layout/final.v" --liberty $libs \
    --synth-log "$synth_log" --out "$out" "$@"
}

mkdir -p "$work"
echo "idle bad inputs: sign-off folder $signoff, design $design, work folder $work"

# Write the good duty file
mapping=""
for register in $registers; do
  mapping="$mapping --register $register"
done
state "$work/good.tcl" --work "$work/good" $mapping > "$work/good.log" 2>&1 || {
  echo "idle bad inputs: the good idle state failed, see $work/good.log"
  exit 1
}
grep "registers mapped" "$work/good.log"

# Estimate with a register line removed
line='u_datapath.u_rebuild.rebuild_busy.Q'
grep -v -F "::so::activity($line)" "$work/good.tcl" > "$work/short.tcl"
removed=$(($(wc -l < "$work/good.tcl") - $(wc -l < "$work/short.tcl")))
[ "$removed" -eq 1 ] || { echo "idle bad inputs: removed $removed lines of $line, expected 1"; failed=$((failed + 1)); }
check --name "idle estimate without one register" --says "has no activity for $line" \
  --log "$work/short.log" -- \
  env IDLE_DB="$signoff/layout/final.odb" IDLE_SPEF="$signoff/parasitics/typ_1p20V_25C.spef" \
  IDLE_SDC="$signoff/power/mode.sdc $signoff/power/ports.sdc" IDLE_LIBS="$libs" \
  IDLE_DUTY="$work/short.tcl" IDLE_OUT="$work/short.tsv" \
  openroad -no_init -threads 1 -exit flow/scripts/idle_power.tcl

# Idle run with a toggling hit valid
sed "s/^        hit0_valid = 1'b0;$/        hit0_valid = ~hit0_valid;/" flow/scripts/idle_tb.sv > "$work/toggle_tb.sv"
if cmp -s flow/scripts/idle_tb.sv "$work/toggle_tb.sv"; then
  echo "idle bad inputs: the toggling bench equals the good one"
  failed=$((failed + 1))
fi
check --name "idle run with a toggling hit valid" --says "so the run is not idle" --log "$work/toggle.log" -- \
  python3 flow/scripts/idle_state.py --design "$design" --netlist "$signoff/layout/final.v" --liberty $libs \
  --synth-log "$synth_log" --bench "$work/toggle_tb.sv" --work "$work/toggle" --out "$work/toggle.tcl" $mapping

# Idle state without the synthesis log of the recoded state machines
check --name "idle state without the synthesis log" --says "map to no RTL register bit" --log "$work/no_log.log" -- \
  python3 flow/scripts/idle_state.py --design "$design" --netlist "$signoff/layout/final.v" --liberty $libs \
  --work "$work/no_log" --out "$work/no_log.tcl" $mapping

if [ "$failed" -ne 0 ]; then
  echo "idle bad inputs: $failed not caught"
  exit 1
fi
echo "idle bad inputs: all caught"
