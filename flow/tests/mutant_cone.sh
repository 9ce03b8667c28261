#!/usr/bin/env bash
# ============================================================================
# mutant_cone.sh: the ports that one register bit of a unit can reach
# ============================================================================

# Usage: mutant_cone.sh MODULE REGISTER BIT PORT...
# Elaborates the unit from the design's files with no optimisation, takes the
# forward cone of REGISTER[BIT] through its logic and registers, and lists
# the unit's outputs in it. With no PORT named the cone must reach no output:
# a mutant on that bit then changes nothing at any port. With PORTs named
# the cone must reach exactly those, which is the control that the check
# sees an output when there is one.

set -euo pipefail
[ $# -ge 3 ] || { echo "usage: mutant_cone.sh MODULE REGISTER BIT PORT..." >&2; exit 2; }
module=$1 register=$2 bit=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The clock gate cell is the only library cell in the RTL
echo '(* blackbox *) module ICGx1_ASAP7_75t_L(input ENA, input SE, input CLK, output GCLK); endmodule' \
  > "$work/cells.v"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cat > "$work/cone.ys" <<SCRIPT
read_verilog $work/cells.v
read_slang -D SYNTHESIS --ignore-assertions --top $module $files
hierarchy -top $module
proc
flatten
techmap
splitnets -driver
splitnets
select -set cone w:$register?$bit? %co*
tee -q -o $work/registers.txt select -list @cone t:\$_*FF* %i
tee -q -o $work/outputs.txt select -list @cone o:* %i
SCRIPT
yosys -q -s "$work/cone.ys" > "$work/yosys.log" 2>&1 || { cat "$work/yosys.log" >&2; exit 1; }

registers=$(wc -l < "$work/registers.txt")
found=$(sed 's|^[^/]*/||' "$work/outputs.txt" | sort | tr '\n' ' ')
expected=$(printf '%s\n' "$@" | sed '/^$/d' | sort | tr '\n' ' ')
if [ "$registers" -eq 0 ]; then
  echo "mutant_cone.sh: $module.$register[$bit] not found, or its cone holds no register" >&2
  exit 1
fi
if [ "$found" != "$expected" ]; then
  echo "mutant_cone.sh: $module.$register[$bit] reaches [${found% }], expected [${expected% }]" >&2
  exit 1
fi
echo "mutant_cone.sh: $module.$register[$bit]: $registers registers in its cone, outputs [${found% }]"
