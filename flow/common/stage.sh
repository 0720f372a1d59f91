#!/bin/bash
# usage: stage.sh STAMP LOG -i INPUT... -o OUTPUT... -- COMMAND...
set -euo pipefail

stamp="$1"
log="$2"
shift 2
inputs=()
outputs=()
list=""
while [ $# -gt 0 ]; do
  case "$1" in
    -i) list=inputs ;;
    -o) list=outputs ;;
    --) shift; break ;;
    *) if [ "$list" = inputs ]; then inputs+=("$1"); else outputs+=("$1"); fi ;;
  esac
  shift
done

# a missing input fails the stage rather than hashing as empty
for input in "${inputs[@]}"; do
  if [ ! -e "$input" ]; then
    echo "stage: missing input $input" >&2
    exit 1
  fi
done

digest=$( { for input in "${inputs[@]}"; do
              find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
            done
            printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)

current=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=0
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=0
done
if [ "$current" = 1 ]; then
  echo "stage: $(basename "$stamp") is up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "stage: running $(basename "$stamp"), log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage: $(basename "$stamp") failed, see $log" >&2
  exit 1
fi
echo "$digest" > "$stamp"
