#!/bin/bash
# ----------------------------------------------------------------------------
# selftest.sh
# Each own check must fail on a bad input
# ----------------------------------------------------------------------------

set -uo pipefail

netlist=${NETLIST:?} odb=${ODB:?} chains=${CHAINS:?} spef=${SPEF-}
work=${WORK:-build/checks/selftest}
power=${POWER_DIR:-build/checks/power}
openroad_run="openroad -no_init -threads 3 -exit"
python=${PYTHON_EXE:-python3}
missed=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print a
# line that matches the pattern.
expect() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "selftest: $name passed a bad input, see $work/$name.log"
    missed=1
  elif line=$(grep -m1 -e "$pattern" "$work/$name.log"); then
    echo "selftest: $name failed as it must: $line"
  else
    echo "selftest: $name failed without the expected line, see $work/$name.log"
    missed=1
  fi
}

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

if ! $python checks/selftest_inputs.py "$netlist" "$chains" "$work" > "$work/inputs.log" 2>&1; then
  echo "selftest: bad netlists not written, see $work/inputs.log"
  exit 2
fi
if ! ODB=$odb OUT=$work $openroad_run checks/selftest_doctor.tcl > "$work/doctor.log" 2>&1; then
  echo "selftest: bad databases not written, see $work/doctor.log"
  exit 2
fi
early_pin=$(sed -n 's/^selftest: \(.*\) moved to net .*/\1/p' "$work/doctor.log" | tr -d '\\' | sed -e 's/[][]/\\&/g' -e 's/\./\\./g')

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

expect macro_pins "^FAIL macro_pins:u_dit\.u_sram\.u_macro [2-9]" \
  $python checks/macro_pins.py "$work/extra_gate.v" --report "$work/macro_pins.txt"
expect scan_chains "^FAIL scan_chains:chain0 801 " \
  $python checks/scan_chains.py "$work/chain_801.txt" "$netlist"
expect scan_out_gate "^FAIL scan_chains:chain0 .*scan_out\[0\] driven by scan_out_gate_0/Y" \
  $python checks/scan_chains.py "$chains" "$work/ungated_out.v"
expect vt_share "^FAIL vt_share [0-9]" \
  env ODB="$work/slvt_heavy.odb" $openroad_run checks/vt_share.tcl
expect skew "^FAIL skew:clk:slow .*($early_pin to" \
  env CORNER=slow ODB="$work/early_macro.odb" SPEF="$spef" $openroad_run checks/skew.tcl
expect xprop "^FAIL xprop:key_ready [1-9]" \
  checks/xprop.sh "$work/floating_ready.v" "$work/xprop"
expect scan_shift "^FAIL scan_shift:chain0 " \
  $python checks/scan_shift.py "$work/chain_short.txt" "$netlist" --work "$work/scan_shift"

# The two windows of the last workload run, swapped.
expect idle_power "^FAIL idle_power [0-9]" \
  env ODB="$odb" SPEF="$spef" LOAD_VCD="$power/idle.vcd" IDLE_VCD="$power/load.vcd" REPORTS="$work" \
  $openroad_run checks/idle_power.tcl

if [ $missed -ne 0 ]; then
  echo "selftest: some check did not fail as it must"
  exit 1
fi
echo "selftest: every check failed on its bad input"
