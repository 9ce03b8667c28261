#!/usr/bin/env bash
# ============================================================================
# eco_plan.sh: the functional ECO's plan on small netlists
# ============================================================================
#
# Register r's next state changes only when a 16-bit address is zero (see
# eco_plan_netlists.py). Needs SS_LIBS, which the Makefile exports.

set -euo pipefail
here=$(dirname "$0")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/eco_plan_netlists.py" "$work"
echo r > "$work/changed.txt"

plan() {
  ECO_NAME_PREFIX=eco_test ECO_PATTERNS=$1 ECO_KEEP_PATHS=$2 \
    python3 flow/scripts/eco_plan.py "$work/base.json" "$work/new.json" "$work/changed.txt" "$work/$3.json"
}

# Fields of a plan: cells added, dead cells, the net that r's data pin takes,
# and the second data input of the new select gate
fields() {
  python3 - "$work/$1.json" <<'PYTHON'
import json, sys
plan = json.load(open(sys.argv[1]))
cells = {cell["master"]: cell for cell in plan["cells"]}
print(len(plan["cells"]), ",".join(plan["dead"]), plan["data_pins"][0]["new"],
      cells["AO22x1_ASAP7_75t_L"]["pins"]["B2"])
PYTHON
}

expect() {
  local got
  got=$(fields "$1")
  if [ "$got" != "$2" ]; then
    echo "eco_plan.sh: plan $1 gave [$got], not [$2]" >&2
    exit 1
  fi
}

# Biased patterns hit the zero address: the select, its inverter and the AND
# are copied, and the base's address compare is reused. Taking the nets that
# the old logic read keeps the hold buffer in front of the select; without
# it the port net is nearer and the buffer falls dead.
plan biased 1 keep > /dev/null
expect keep "3 r_and eco_test_net_0 y_held"
plan biased 0 near > /dev/null
expect near "3 hold_y,r_and eco_test_net_0 y"

# Uniform patterns meet the zero address once in 65,536, too seldom for
# their 16,384 values: the new next state looks like the old one, and the
# plan stops instead of giving a patch
if plan uniform 1 uniform > "$work/uniform.log" 2>&1; then
  echo "eco_plan.sh: uniform patterns gave a plan for a change behind the address compare" >&2
  exit 1
fi
if ! grep -qx 'eco_plan: r already has its new next state' "$work/uniform.log"; then
  echo "eco_plan.sh: uniform patterns stopped for another reason: $(tail -1 "$work/uniform.log")" >&2
  exit 1
fi
echo "eco_plan.sh: pass"
