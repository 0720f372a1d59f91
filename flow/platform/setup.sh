#!/bin/bash
# usage: flow/platform/setup.sh [destination]
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
root="$(cd "$(dirname "$0")/../.." && pwd)"
destination="${1:-$root/build/platform/asap7}"
script="$root/flow/platform/setup.sh"

# content hash of the kit and of this script
digest=$( (cd "$source_dir" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; sha256sum < "$script") | sha256sum | cut -d' ' -f1)
if [ -f "$destination/.source.sha256" ] && [ "$(cat "$destination/.source.sha256")" = "$digest" ]; then
  echo "platform: $destination is up to date"
  exit 0
fi

staging="$destination.staging"
rm -rf "$staging"
mkdir -p "$(dirname "$destination")"
cp -r "$source_dir" "$staging"

# whole SLVT views
find "$staging" -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print -delete | sed "s|^$staging/|removed |"

# SLVT macros inside mixed LEFs
for lef in $(grep -l -E '^MACRO [A-Za-z0-9_]+_ASAP7_75t_SL$' "$staging"/lef/*.lef); do
  awk '
    /^MACRO [A-Za-z0-9_]+_ASAP7_75t_SL$/ { name = $2; skip = 1 }
    !skip { print }
    skip && $1 == "END" && $2 == name { skip = 0 }
  ' "$lef" > "$lef.filtered"
  mv "$lef.filtered" "$lef"
  echo "filtered $(basename "$lef")"
done

# refuse SLVT in the threshold list before the kit expands it
config="$staging/config.mk"
{
  echo 'ifneq ($(filter SLVT SL,$(ASAP7_USE_VT)),)'
  echo '  $(error ASAP7_USE_VT names SLVT, which this platform does not provide)'
  echo 'endif'
  echo
  cat "$source_dir/config.mk"
} > "$config"

# no SLVT content may remain
leftover=$(grep -rIl -E '_SL\b|SLVT' "$staging"/lib "$staging"/lef "$staging"/gds "$staging"/yoSys "$staging"/verilog 2>/dev/null | grep -v 'asap7_tech_1x' || true)
if [ -n "$leftover" ]; then
  echo "platform: SLVT content left in: $leftover" >&2
  exit 1
fi
if grep -r -l -E 'MACRO [A-Za-z0-9_]+_SL$|cell ?\( ?"?[A-Za-z0-9_]+_SL"? ?\)' "$staging" >/dev/null 2>&1; then
  echo "platform: an SLVT cell is still defined" >&2
  exit 1
fi

echo "$digest" > "$staging/.source.sha256"
rm -rf "$destination"
mv "$staging" "$destination"
echo "platform: built $destination"
