#!/usr/bin/env bash
# Clock-gating check of the RTL: every bench run with tb/clock_gating_watch.sv bound in.
# Usage: tb/clock_gating.sh [build-dir] [rtl-dir] [bench-dir]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/clock_gating}
rtl_dir=${2:-rtl}
bench_dir=${3:-tb}
mkdir -p "$build"

# design files and bench runs as design.json lists them
mapfile -t rtl < <(python3 -c "import json; [print(f) for f in json.load(open('design.json'))['files']]")
mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")
rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "${THREADS:-4}" \
    --Mdir "$build/obj" --top-module clock_gating_top -o clock_gating \
    macros/*.v "${rtl[@]}" "$bench_dir/ahb_master.sv" "$bench_dir/iosm_tb.sv" tb/clock_gating_watch.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "clock_gating: FAIL, Verilator does not build the bench"
  exit 1
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/clock_gating" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  if grep -q "GATING FAIL" "$log"; then
    echo "$name: $(grep -m1 'GATING FAIL' "$log")"
    failed=$((failed + 1))
  elif ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "$name: the bench itself did not pass (see $log)"
    failed=$((failed + 1))
  else
    echo "$name: pass, $(grep -m1 '^GATING SRAM' "$log" | cut -d' ' -f2-)"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "clock_gating: PASS, ${#runs[@]} runs"
else
  echo "clock_gating: FAIL, $failed of ${#runs[@]} runs"
  exit 1
fi
