#!/usr/bin/env bash
# Four-state Icarus run of iosm: fails when a control output is unknown after reset.
# Usage: tests/xprop/run.sh [build-dir [rtl-dir]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/xprop}
sources=${2:-rtl}
mkdir -p "$build"

rtl=("$sources/iosm_pkg.sv")
for file in "$sources"/*.sv; do
  [ "$file" = "$sources/iosm_pkg.sv" ] || rtl+=("$file")
done
if ! iverilog -g2012 -s iosm_xprop_tb -o "$build/xprop.vvp" "${rtl[@]}" macros/*.v \
    tests/xprop/iosm_xprop_tb.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "XPROP FAIL: Icarus does not build the design"
  exit 1
fi
vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
cat "$build/run.log"
grep -q '^XPROP PASS' "$build/run.log" && ! grep -q 'XPROP ERROR' "$build/run.log"
