#!/usr/bin/env bash
# Both levels from the RTL to GDS, sign-off in every mode and corner, then the project's own checks.
# Every step runs; the script fails at the end if any step failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
rm -f build/signoff-logs/*.result

# a kept build folder in a new checkout: files with their recorded content take their recorded dates again, so the
# flow redoes only the stages whose inputs' content changed (scripts/input_dates.py)
python3 scripts/input_dates.py restore && python3 scripts/input_dates.py record || exit 1

step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  local begin
  begin=$(date +%T)
  echo running >"build/signoff-logs/$name.result"
  if "$@" >"$log" 2>&1; then
    echo ok >"build/signoff-logs/$name.result"
    echo "ok   $name $begin to $(date +%T), $(((SECONDS - start + 30) / 60)) min"
  else
    echo FAIL >"build/signoff-logs/$name.result"
    echo "FAIL $name $begin to $(date +%T), $(((SECONDS - start + 30) / 60)) min"
  fi
}

# partitions: the present one, and route 6's from the RTL before the top's ECO, whose views the top is built on
{
  step athi_port-route6 make athi_port-route6
} &
route6_port=$!
step athi_port-final make athi_port-final

# partition sign-off, 4 threads, beside the top's build, which takes 8 up to its clock tree
{
  step signoff-athi_port signoff run signoff/athi_port.toml -j 4 --out build/signoff/athi_port
} &
port_signoff=$!
step athi_port-abstract make athi_port-abstract
step athi_ll-rtl-synth make athi_ll-rtl-synth
wait $route6_port
step athi_ll-cts make athi_ll-cts

# The top's routing and ECOs (14 threads) run beside the partition's sign-off (4), which ends before the top's.
step athi_ll-final make athi_ll-final
wait $port_signoff

# top sign-off, 8 threads, beside the checks that need no sign-off, 3
{
  step scan-flush-athi_port make scan-flush-athi_port SCAN_FLUSH_JOBS=3
  step scan-flush-athi_ll make scan-flush-athi_ll SCAN_FLUSH_JOBS=3
  step xcheck-athi_port make xcheck-athi_port
  step xcheck-athi_ll make xcheck-athi_ll
} &
own_checks=$!
step signoff-athi_ll signoff run signoff/athi_ll.toml -j 8 --out build/signoff/athi_ll
wait $own_checks

# checks on both sign-offs, their five targets side by side (each runs its corners in turn)
step checks make -k -j 5 checks CHECK_THREADS=2

# logs of the failed steps, once every step has finished
passed=0
failed=0
for result in build/signoff-logs/*.result; do
  name=$(basename "$result" .result)
  if [ "$(cat "$result")" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name (build/signoff-logs/$name.log)"
    tail -n 30 "build/signoff-logs/$name.log"
  fi
done

echo "signoff: $((SECONDS / 60)) min"
echo "signoff: $passed passed, $failed failed"
test "$failed" = 0
