#!/usr/bin/env bash
# Proof that release 1.1 with zero hysteresis behaves as release 1.0
# Usage: tests/formal/hyst0/run.sh [--bad] [old-rtl-dir [new-rtl-dir [work-dir]]]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
old=${1:-rtl}
new=${2:-build/eco1/src/rtl}
work=${3:-build/formal_hyst0}
modules="tsense_ctrl csr cdc_send cdc_receive sync_2ff"

for dir in "$old" "$new"; do
  for module in $modules; do
    if [ ! -f "$dir/$module.sv" ]; then
      echo "HYST0 ERROR: $dir/$module.sv is missing (the patched RTL comes from make eco1-src)"
      exit 2
    fi
  done
done
old=$(cd "$old" && pwd)
new=$(cd "$new" && pwd)

# The bad run compares against a copy whose alarm falls at the threshold
# itself, and lets bus writes carry any hysteresis. Both must fail.
if [ $bad = 1 ]; then
  run="$work/bad"
  tasks="tsense_ctrl csr_free_writes"
else
  run="$work/proof"
  tasks="tsense_ctrl csr"
fi
rm -rf "$run"
mkdir -p "$run"
run=$(cd "$run" && pwd)
cp tests/formal/hyst0/hyst0.sby tests/formal/hyst0/*.sv "$run"/

if [ $bad = 1 ]; then
  mkdir -p "$run/mutant"
  for module in $modules; do
    cp "$new/$module.sv" "$run/mutant/"
  done
  sed -i '/assign alarm_fall/ s/) < {/) <= {/' "$run/mutant/tsense_ctrl.sv"
  if cmp -s "$new/tsense_ctrl.sv" "$run/mutant/tsense_ctrl.sv"; then
    echo "HYST0 ERROR: the alarm rule of $new/tsense_ctrl.sv was not found, so no mutant was made"
    exit 2
  fi
  new="$run/mutant"
fi

# library map, one library per release
{
  for release in 10 11; do
    if [ $release = 10 ]; then dir=$old; else dir=$new; fi
    files=""
    for module in $modules; do
      files="$files${files:+, }$dir/$module.sv"
    done
    echo "library release$release $files;"
  done
} > "$run/rtl.map"

failed=0
undecided=0
for task in $tasks; do
  start=$EPOCHREALTIME
  (cd "$run" && sby -f hyst0.sby "$task") > "$run/$task.log" 2>&1
  code=$?
  seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { print end - start }')
  status=$(cut -d' ' -f1 "$run/hyst0_$task/status" 2>/dev/null)
  status=${status:-NONE}
  printf '%-16s %-8s %6.1f s\n' "$task" "$status" "$seconds"
  grep -o 'failed assertion .*' "$run/$task.log" | sed 's/^/  /'

  # Only a PASS with a clean exit counts, and only a FAIL is a counterexample.
  # A bad input that passes means the check cannot see the fault.
  if [ $code = 0 ] && [ "$status" = PASS ]; then
    if [ $bad = 1 ]; then
      echo "  passed on a bad input"
      undecided=1
    fi
  elif [ "$status" = FAIL ]; then
    failed=1
  else
    undecided=1
    grep -h -m 2 -E 'ERROR|error:' "$run/$task.log" "$run/hyst0_$task/model/design.log" 2>/dev/null | sed 's/^/  /'
  fi
done

if [ $undecided = 1 ]; then
  echo "HYST0 ERROR: a proof was not decided or a bad input passed, see $run"
  exit 2
elif [ $failed = 1 ]; then
  echo "HYST0 FAIL: counterexample in $run"
  exit 1
fi
echo "HYST0 PASS"
