#!/usr/bin/env bash
# ==========================================================================
# ci_steps.sh  Landing checks in order, with a pass count
# ==========================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step runs to the end and leaves its verdict in build/ci, so one
# failure does not hide the next
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== step $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.verdict"
  else
    echo fail > "build/ci/$name.verdict"
  fi
  tail -n 25 "build/ci/$name.log"
  echo "=== step $name $(cat "build/ci/$name.verdict") in $((SECONDS - start)) s"
}

verdict() {
  local line
  line=$(tail -n 1 "$1")
  [[ $line == "SIGNOFF PASS"* || $line == "SIGNOFF OPEN"* || $line == "SIGNOFF PARTIAL"* ]]
}

signoff_only() {
  local level=$1
  local groups=$2
  local log=build/ci/$level.only.out
  signoff run "signoff/$level.toml" --only "$groups" --out "build/signoff/$level.ci" > "$log" 2>&1
  cat "$log"
  verdict "$log"
}

# Router violations and negative slack of a routed level, unless pending
signoff_only_route() {
  local level=$1
  local log=build/ci/$level.route.out
  signoff run "signoff/$level.toml" --only slack,routing --out "build/signoff/$level.ci_route" > "$log" 2>&1
  cat "$log"
  verdict "$log"
}

signoff_early() {
  local level=$1
  local log=build/ci/$level.early.out
  signoff run "signoff/$level.toml" --early "build/$level/placed.def" --out "build/signoff/$level.early" > "$log" 2>&1
  cat "$log"
  verdict "$log"
}

# Function checks, one level after the other, then the power window
# against the workload logs that the bench runs left in build/signoff
function_chain() {
  step engine_bench     signoff_only tlstx_engine lock,design,bench,mutants
  step top_bench        signoff_only tlstx_top lock,design,bench,mutants
  step workload_window  make workload-window WORKLOAD_FROM=.ci
  step window_selftest  make workload-window-selftest
}

# Layout of both levels, then the checks that read it. The top follows the
# engine on the same cores, so it takes eight threads as well.
layout_chain() {
  step engine_flow      make engine-final
  step engine_route     signoff_only_route tlstx_engine
  step engine_equiv     make engine-eqcheck
  step engine_scan      make engine-scan-shift
  step top_flow         make top-final TOP_CPU_LIST=7-14 TOP_NUM_CORES=8
  step top_route        signoff_only_route tlstx_top
  step top_equiv        make top-eqcheck TOP_EQ_NETLIST=$PWD/build/tlstx_top/final.v
  step top_scan         make top-scan-shift
  step scan_isolation   make scan-isolation
  step engine_early     signoff_early tlstx_engine
  step top_early        signoff_early tlstx_top
  step floorplan        make floorplan-check
  step equiv_selftest   make eqcheck-selftest
  step scan_selftest    make scan-shift-selftest
  step isolation_selftest make scan-isolation-selftest
  step floorplan_selftest make floorplan-check-selftest
}

step lock   signoff lock
step model  python3 model/test_model.py
step xcheck make xcheck

function_chain &
function_pid=$!
layout_chain &
layout_pid=$!
wait $function_pid $layout_pid

passed=0
failed=0
failures=()
for file in build/ci/*.verdict; do
  name=$(basename "$file" .verdict)
  if [[ $(cat "$file") == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
