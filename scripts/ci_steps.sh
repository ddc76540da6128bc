#!/usr/bin/env bash
# ==========================================================================
# ci_steps.sh  Landing checks in order, with a pass count
# ==========================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Each step runs to the end, so one failure does not hide the next
step() {
  local name=$1
  shift
  echo "=== step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step $name FAILED in $((SECONDS - start)) s"
  fi
}

verdict() {
  local report=$1
  local line
  line=$(tail -n 1 "$report" 2>/dev/null)
  echo "$line"
  [[ $line == "SIGNOFF PASS"* || $line == "SIGNOFF OPEN"* || $line == "SIGNOFF PARTIAL"* ]]
}

signoff_only() {
  local level=$1
  local groups=$2
  local out=build/signoff/$level.ci
  signoff run signoff/$level.toml --only "$groups" --out "$out" > "build/ci/$level.only.log" 2>&1
  tail -n 30 "build/ci/$level.only.log"
  verdict "build/ci/$level.only.log"
}

signoff_early() {
  local level=$1
  local out=build/signoff/$level.early
  signoff run signoff/$level.toml --early "build/$level/placed.def" --out "$out" > "build/ci/$level.early.log" 2>&1
  tail -n 30 "build/ci/$level.early.log"
  verdict "build/ci/$level.early.log"
}

mkdir -p build/ci

step lock           signoff lock
step model          python3 model/test_model.py
step engine_bench   signoff_only tlstx_engine lock,design,bench
step top_bench      signoff_only tlstx_top lock,design,bench
step engine_flow    make engine-place
step top_flow       make top-place
step engine_early   signoff_early tlstx_engine
step top_early      signoff_early tlstx_top
step floorplan      make floorplan-check

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
