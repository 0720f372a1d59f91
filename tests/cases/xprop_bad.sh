#!/bin/bash
# an RTL copy whose opd_valid register holds its own value, so it keeps the power-up X, for checks/xprop
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
directory="${1:?directory}"

rm -rf "$directory"
mkdir -p "$directory"
cp "$root"/rtl/*.v "$directory"/
grep -q 'opd_valid <= deliver;' "$directory/irf_bypass.v"
sed -i 's/opd_valid <= deliver;/opd_valid <= deliver | opd_valid;/' "$directory/irf_bypass.v"
