#!/bin/bash
# usage: abstract.sh RESULTS DESTINATION CORNER... -- ORFS_MAKE...
# one session a corner, from the final constraints without port drivers
set -euo pipefail
results="$1"
destination="$2"
shift 2
corners=()
while [ "$1" != "--" ]; do
  corners+=("$1")
  shift
done
shift

mkdir -p "$destination"
grep -v '^set_driving_cell' "$results/6_final.sdc" > "$results/6_abstract.sdc"
if grep -q set_driving_cell "$results/6_abstract.sdc"; then
  echo "abstract.sh: port drivers left in the constraints" >&2
  exit 1
fi
for corner in "${corners[@]}"; do
  "$@" CORNERS="$corner" IRF_ABSTRACT_CORNER="$corner" IRF_ABSTRACT="$destination" \
    RUN_SCRIPT="$(dirname "$0")/abstract.tcl" RUN_LOG_NAME_STEM="7_abstract_$corner" run
done
