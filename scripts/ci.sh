#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous integration steps with a pass and fail tally
# ============================================================================
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
RESULTS=build/flow/results/asap7/gelada_rru/base
PLACED_DEF=$RESULTS/3_place.odb.def
# The scan chains are stitched along the clock tree's leaves, so only the
# layouts from the tree on hold them.
FINAL_DEF=$RESULTS/6_final.def
ROUTED_NETLIST=$RESULTS/6_final.v
TAIL_LINES=${CI_TAIL_LINES:-30}

STEPS="model function placement floorplan early layout equivalence scan layout-checks"

mkdir -p "$LOG_DIR"
passed=0
failed=0

for name in ${CI_STEPS:-}; do
  if [[ " $STEPS " != *" $name "* ]]; then
    failed=$((failed + 1))
    echo "FAIL  CI_STEPS: no step is named $name"
  fi
done

# One step: name, then the command. Its output goes to build/ci/NAME.log,
# and its verdict line to build/ci/NAME.verdict. CI_STEPS may name the steps
# to run, and the others are left out.
run_step() {
  local name=$1
  shift
  local log=$LOG_DIR/$name.log
  local start=$SECONDS
  local status=0
  "$@" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name (${seconds} s)"
  else
    echo "FAIL  $name (exit $status, ${seconds} s, log $log)"
    tail -n "$TAIL_LINES" "$log" | sed 's/^/    /'
  fi > "$LOG_DIR/$name.verdict"
  return "$status"
}

selected() {
  [ -z "${CI_STEPS:-}" ] || [[ " $CI_STEPS " == *" $1 "* ]]
}

# A step in the foreground
step() {
  selected "$1" || return 0
  echo "RUN   $1: ${*:2}"
  rm -f "$LOG_DIR/$1.verdict"
  run_step "$@"
  tally "$1"
}

# A step beside the next ones: started now, tallied by 'join_step'
declare -A PIDS
step_beside() {
  selected "$1" || return 0
  echo "RUN   $1 (beside the next steps): ${*:2}"
  rm -f "$LOG_DIR/$1.verdict"
  run_step "$@" &
  PIDS[$1]=$!
}

join_step() {
  [ -n "${PIDS[$1]:-}" ] || return 0
  wait "${PIDS[$1]}"
  unset "PIDS[$1]"
  tally "$1"
}

# A step with no verdict file ended without one, and fails.
tally() {
  if [ -s "$LOG_DIR/$1.verdict" ] && grep -q '^PASS  ' "$LOG_DIR/$1.verdict"; then
    passed=$((passed + 1))
    cat "$LOG_DIR/$1.verdict"
  else
    failed=$((failed + 1))
    if [ -s "$LOG_DIR/$1.verdict" ]; then
      cat "$LOG_DIR/$1.verdict"
    else
      echo "FAIL  $1: the step ended without a verdict"
    fi
  fi
}

# ---------------------------------------------------------------- model
step model python3 -m unittest discover -s model

# ---------------------------------------------------------------- function
# The bench needs no layout, so it runs beside synthesis and layout.
step_beside function signoff run signoff/gelada_rru.toml --only lock,design,bench,mutants,coverage \
  --out "$LOG_DIR/function"

# ---------------------------------------------------------------- layout
# The checks of the placed layout run beside the rest of the layout, so
# that the checks of the routed layout later have the machine alone.
build_placement() {
  make synth && make floorplan && make place
}
step placement build_placement

step floorplan make check-floorplan STAGE=3_place

early_signoff() {
  make "$PWD/$PLACED_DEF" &&
    signoff run signoff/gelada_rru.toml --early "$PLACED_DEF" --out "$LOG_DIR/early"
}
step_beside early early_signoff

step layout make routed-layout
join_step function
join_step early

# ---------------------------------------------------------------- checks
# The sign-off checks of the routed layout take longest and run beside the
# project's own checks, which read the same layout and write elsewhere. They
# judge the layout at the 1.45 GHz grade, whose setup bar is the harder one.
layout_signoff() {
  make grade-design &&
    signoff run signoff/gelada_rru_1450.toml \
      --only constrained,sdc,exceptions,macros,grid,routing,slack --out "$LOG_DIR/layout"
}
step_beside layout-checks layout_signoff

step equivalence make equivalence EQUIVALENCE_NETLIST="$ROUTED_NETLIST"

scan_and_reset() {
  local status=0
  make check-scan SCAN_DEF="$PWD/$FINAL_DEF" || status=1
  make check-reset-rtl || status=1
  make check-reset-netlist RESET_NETLIST="$ROUTED_NETLIST" || status=1
  return $status
}
step scan scan_and_reset

join_step layout-checks

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
