#!/bin/bash
# a copy of the top's SDC with the functional core_clk period cut from 1250 to 1000 ps, for checks/flat_timing
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
directory="${1:?directory}"

mkdir -p "$directory"
sed 's/dict get {func 1250 shift 10000} \$mode/dict get {func 1000 shift 10000} $mode/' \
  "$root/constraints/irf_top.sdc" > "$directory/irf_top.sdc"
grep -q 'dict get {func 1000 shift 10000} \$mode' "$directory/irf_top.sdc"
