#!/bin/bash
# usage: handoff.sh LEVEL RESULTS CONSTRAINTS DESTINATION WORK [-views DIR] [-block CELL GDS] -- ORFS_MAKE...
# -views copies the abstract LEF and Liberty from DIR instead of writing them.
# -block checks that the level's GDS holds CELL as drawn in the block's own GDS.
set -euo pipefail
level="$1"
results="$2"
constraints="$3"
destination="$4"
work="$5"
shift 5
views=""
block_cell=""
block_gds=""
while [ "$1" != "--" ]; do
  case "$1" in
    -views) views="$2"; shift 2 ;;
    -block) block_cell="$2"; block_gds="$3"; shift 3 ;;
    *) echo "handoff.sh: unknown option $1" >&2; exit 1 ;;
  esac
done
shift
orfs=("$@")

root="$(cd "$(dirname "$0")/../.." && pwd)"
scripts="$root/flow/handoff"
corners="slow fast typical"
modes="func shift"
database="$results/6_final.odb"
spef="$results/6_final.spef"
manifest="$work/$level.manifest"

rm -rf "$destination" "$work"
mkdir -p "$destination" "$work"

# a level that fails leaves no partial set behind, and its logs stay in WORK
trap '[ $? -eq 0 ] || rm -rf "$destination"' EXIT

record() {
  local file="$1" kind="$2" corner="$3" source="$4"
  if [ ! -s "$destination/$file" ]; then
    echo "handoff.sh: $level/$file is missing or empty" >&2
    exit 1
  fi
  printf '%-36s %-9s %-10s %-13s %s\n' "$level/$file" "$level" "$kind" "$corner" "${source#"$root"/}" >> "$manifest"
}

# one OpenROAD session with one corner loaded
session() {
  local script="$1" corner="$2" log="$3"
  shift 3
  echo "handoff.sh: $level $log"
  if ! "${orfs[@]}" WORK_HOME="$work" CORNERS="$corner" IRF_HANDOFF_DB="$database" IRF_HANDOFF_SPEF="$spef" "$@" \
       RUN_SCRIPT="$scripts/$script.tcl" RUN_LOG_NAME_STEM="$log" run > "$work/$log.out" 2>&1; then
    tail -n 30 "$work/$log.out" >&2
    echo "handoff.sh: $level $log failed, see $work/$log.out" >&2
    exit 1
  fi
}

# copied views must be newer than the database they were made from
if [ -n "$views" ]; then
  for view in "$views/$level.lef" $(for corner in $corners; do echo "$views/${level}_$corner.lib"; done); do
    if [ ! "$view" -nt "$database" ]; then
      echo "handoff.sh: $view is missing or older than $database" >&2
      exit 1
    fi
  done
fi

# layout
cp "$results/6_final.gds" "$destination/$level.gds"
if [ -n "$block_cell" ]; then
  klayout -b -rd top="$destination/$level.gds" -rd block="$block_gds" -rd cell="$block_cell" \
    -r "$scripts/gds_merged.py"
fi
record "$level.gds" gds - "$results/6_final.gds"

# the kit's OpenRCX rules hold one corner, which every timing corner reads
cp "$spef" "$destination/${level}_nominal.spef"
record "${level}_nominal.spef" spef nominal "$spef"

# netlists, and the abstract LEF where this level writes it
lef=""
[ -z "$views" ] && lef="$destination/$level.lef"
session views slow views IRF_HANDOFF_STEM="$destination/$level" IRF_HANDOFF_LEF="$lef"
record "$level.v" verilog - "$database"
record "${level}_pg.v" verilog_pg - "$database"

# abstract views, one session a corner, from the final constraints without port drivers
if [ -n "$views" ]; then
  for corner in $corners; do
    cp "$views/${level}_$corner.lib" "$destination/"
    record "${level}_$corner.lib" liberty "$corner" "$views/${level}_$corner.lib"
  done
  cp "$views/$level.lef" "$destination/"
  record "$level.lef" lef - "$views/$level.lef"
else
  record "$level.lef" lef - "$database"
  grep -v '^set_driving_cell' "$results/6_final.sdc" > "$work/${level}_abstract.sdc"
  for corner in $corners; do
    session liberty "$corner" "liberty_$corner" IRF_HANDOFF_SDC="$work/${level}_abstract.sdc" \
      IRF_HANDOFF_LIB="$destination/${level}_$corner.lib"
    record "${level}_$corner.lib" liberty "$corner" "$database"
  done
fi

# constraints of each mode as sign-off evaluates them, at each corner
for mode in $modes; do
  for corner in $corners; do
    session sdc "$corner" "sdc_${mode}_$corner" SIGNOFF_MODE="$mode" IRF_HANDOFF_CONSTRAINTS="$constraints" \
      IRF_HANDOFF_OUT="$destination/${level}_${mode}_$corner.sdc"
    record "${level}_${mode}_$corner.sdc" sdc "$mode,$corner" "$database"
  done
done

# threshold voltages
VT_DB="$database" VT_LEVEL="$level" VT_REPORT="$destination/${level}_vt.txt" \
  openroad -exit -no_init -threads 1 "$root/checks/vt_report.tcl"
record "${level}_vt.txt" vt_report - "$database"

# every file recorded once
listed=$(wc -l < "$manifest")
found=$(find "$destination" -type f | wc -l)
if [ "$listed" != "$found" ]; then
  echo "handoff.sh: $found files in $destination, $listed recorded" >&2
  exit 1
fi
echo "handoff.sh: $level, $found files"
