#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous integration steps with a pass and fail tally
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
RESULTS=build/flow/results/asap7/gelada_rru/base
PLACED_DEF=$RESULTS/3_place.odb.def
ROUTED_NETLIST=$RESULTS/6_final.v
TAIL_LINES=${CI_TAIL_LINES:-30}

STEPS="model function layout floorplan early equivalence scan layout-checks"

mkdir -p "$LOG_DIR"
passed=0
failed=0

for name in ${CI_STEPS:-}; do
  if [[ " $STEPS " != *" $name "* ]]; then
    failed=$((failed + 1))
    echo "FAIL  CI_STEPS: no step is named $name"
  fi
done

# One step: name, then the command. Its output goes to build/ci/NAME.log.
# CI_STEPS may name the steps to run, and the others are left out.
step() {
  local name=$1
  shift
  if [ -n "${CI_STEPS:-}" ] && [[ " $CI_STEPS " != *" $name "* ]]; then
    return 0
  fi
  local log=$LOG_DIR/$name.log
  local start=$SECONDS
  local status=0
  echo "RUN   $name: $*"
  "$@" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, ${seconds} s, log $log)"
    tail -n "$TAIL_LINES" "$log" | sed 's/^/    /'
  fi
}

# ---------------------------------------------------------------- model
step model python3 -m unittest discover -s model

# ---------------------------------------------------------------- function
step function signoff run signoff/gelada_rru.toml --only lock,design,bench,mutants,coverage \
  --out "$LOG_DIR/function"

# ---------------------------------------------------------------- layout
build_layout() {
  make synth && make layout
}
step layout build_layout

# ---------------------------------------------------------------- checks
step floorplan make check-floorplan STAGE=3_place

early_signoff() {
  make "$PWD/$PLACED_DEF" &&
    signoff run signoff/gelada_rru.toml --early "$PLACED_DEF" --out "$LOG_DIR/early"
}
step early early_signoff

step equivalence make equivalence EQUIVALENCE_NETLIST="$ROUTED_NETLIST"

scan_and_reset() {
  local status=0
  make check-scan || status=1
  make check-reset-rtl || status=1
  make check-reset-netlist RESET_NETLIST="$ROUTED_NETLIST" || status=1
  return $status
}
step scan scan_and_reset

step layout-checks signoff run signoff/gelada_rru.toml \
  --only constrained,sdc,exceptions,macros,grid,routing,slack --out "$LOG_DIR/layout"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
