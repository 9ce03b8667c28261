#!/usr/bin/env bash
# ============================================================================
# eco_compare.sh: the register compare on small netlists
# ============================================================================

set -euo pipefail
here=$(dirname "$0")/eco_compare
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The second register's next state changes; the first is mapped anew
python3 flow/scripts/eco_compare.py "$here/base.v" "$here/new.v" "$work/changed" > /dev/null
if [ "$(cat "$work/changed/changed_registers.txt")" != 'second$_DFF_P_' ]; then
  echo "eco_compare.sh: found [$(tr '\n' ' ' < "$work/changed/changed_registers.txt")], not second\$_DFF_P_" >&2
  exit 1
fi

# A netlist compared with itself has no change, which stops the compare
if python3 flow/scripts/eco_compare.py "$here/base.v" "$here/base.v" "$work/same" > /dev/null 2>&1; then
  echo "eco_compare.sh: a netlist with no change passed" >&2
  exit 1
fi
# A module gains an output that the top joins into another module's input:
# the register behind that input changes, and the renumbered register pairs
python3 flow/scripts/eco_compare.py "$here/hierarchy_base.v" "$here/hierarchy_new.v" "$work/hierarchy" > /dev/null
if [ "$(cat "$work/hierarchy/changed_registers.txt")" != 'sink/r$_DFF_P_' ]; then
  echo "eco_compare.sh: found [$(tr '\n' ' ' < "$work/hierarchy/changed_registers.txt")], not sink/r\$_DFF_P_" >&2
  exit 1
fi
if ! grep -qx 'renamed source/_9_ from source/_7_' "$work/hierarchy/compare.txt"; then
  echo "eco_compare.sh: the renumbered register was not paired" >&2
  exit 1
fi

# A new input port stops the compare
if python3 flow/scripts/eco_compare.py "$here/hierarchy_base.v" "$here/hierarchy_input.v" "$work/input" > /dev/null 2>&1; then
  echo "eco_compare.sh: a module with a new input passed" >&2
  exit 1
fi
echo "eco_compare.sh: pass"
