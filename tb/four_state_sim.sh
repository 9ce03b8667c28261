#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh: Icarus run, control outputs known after reset
# ============================================================================
#
# Usage: tb/four_state_sim.sh [RTL_DIRECTORY]
#
# Icarus cannot parse the RTL's concurrent assertions or its variable
# selects of multi-dimensional packed arrays, so Yosys first elaborates the
# RTL (assertions left out, macros and the clock gate cell kept as black
# boxes) into plain Verilog. Every register of that netlist starts unknown.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/four_state
mkdir -p "$work"

# Elaboration
macros="fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 ICGx1_ASAP7_75t_L"
blackboxes=""
for macro in $macros; do
  blackboxes="$blackboxes --blackboxed-module $macro"
done
yosys -q -l "$work/elaborate.log" -p "
  read_slang --ignore-assertions --top vertex_grouper $blackboxes \
    $root/sim/fakeram7_128x64.sv $root/sim/fakeregfile_128x64.sv $root/sim/fakeregfile_64x64.sv \
    $root/tb/ICGx1_ASAP7_75t_L.v $rtl/*.sv
  proc
  bmuxmap
  demuxmap
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/vertex_grouper_elaborated.v
"

# Simulation
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  "$root"/sim/*.sv "$root/tb/ICGx1_ASAP7_75t_L.v" \
  "$work/vertex_grouper_elaborated.v" "$root/tb/four_state_tb.sv"

status=0
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
grep "^FOUR-STATE" "$work/four_state.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$work/four_state.log"; then
  echo "four-state simulation failed (see $work/four_state.log)"
  exit 1
fi
