#!/usr/bin/env bash
# ============================================================================
# stamp.sh: rewrite a stage stamp when its inputs change
# ============================================================================
#
# Usage: stamp.sh STAMP FILE... -- SETTING...

set -euo pipefail

stamp=$1
shift

files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

hash=$( { sha256sum "${files[@]}"; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1 )

# Keep the old file, and its date, when nothing changed
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
