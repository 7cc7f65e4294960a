#!/usr/bin/env bash
# CI: the bench, coverage and mutants at both levels, the reset check, the partition through global placement with its
# floorplan and constraint checks and a scan flush, and early sign-off of the placed partition and the top's netlist
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo running >"build/ci/$name.result"
  if "$@" >"$log" 2>&1; then
    echo ok >"build/ci/$name.result"
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    echo FAIL >"build/ci/$name.result"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

# a step whose input failed is not run, and fails
after() {
  local input=$1
  shift
  if [ "$(cat "build/ci/$input.result" 2>/dev/null)" = ok ]; then
    "$@"
  else
    echo "not run: $input failed"
    return 1
  fi
}

# Three lanes run side by side with pinned threads, 15 in all: the top's function checks with 7, the partition's with
# 4, and the flow with 4, which then takes the placed partition's checks and the short lane clock run. Adding a step
# means keeping that sum.
port_place=build/athi_port/results/asap7/athi_port/base/3_place.odb
top_netlist=build/athi_ll_rtl/results/asap7/athi_ll/base/1_2_yosys.v

# top function, 7 threads
{
  step lock signoff lock
  step gray-pointer make test-gray
  step xcheck-athi_port make xcheck-athi_port
  step xcheck-case make xcheck-case
  step function-athi_ll signoff run signoff/athi_ll.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/signoff/ci-athi_ll
} &
top_function=$!

# partition function, 4 threads
{
  step function-athi_port signoff run signoff/athi_port.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-athi_port
} &
port_function=$!

# flow, 4 threads: partition placement, its views, the top's synthesis and its early sign-off, then the placed
# partition's checks and the short lane clock run
step athi_port-place make athi_port-place FLOW_CORES=4
step athi_port-abstract after athi_port-place make athi_port-abstract ABSTRACT_STAGE=3_place FLOW_CORES=4
step athi_ll-synth after athi_port-abstract make athi_ll-rtl-synth ABSTRACT_STAGE=3_place FLOW_CORES=4 TOP_CORES=4
step early-athi_ll after athi_ll-synth signoff run signoff/athi_ll.toml --early $top_netlist -j 4 \
  --out build/signoff/early-athi_ll
step athi_port-check after athi_port-place make athi_port-check FLOW_CORES=4
step early-athi_port after athi_port-place signoff run signoff/athi_port.toml --early $port_place -j 4 \
  --out build/signoff/early-athi_port
step scan-flush-athi_port after athi_port-place make scan-flush-athi_port SCAN_FLUSH_JOBS=4 SCAN_FLUSH_PORT=$port_place
step bench-ppm-short make bench-ppm-short

wait $top_function $port_function

# logs of the failed steps, once every lane has finished
passed=0
failed=0
for result in build/ci/*.result; do
  name=$(basename "$result" .result)
  if [ "$(cat "$result")" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name (build/ci/$name.log)"
    tail -n 60 "build/ci/$name.log"
  fi
done

echo "ci: $((SECONDS / 60)) min $((SECONDS % 60)) s"
echo "ci: $passed passed, $failed failed"
test "$failed" = 0
