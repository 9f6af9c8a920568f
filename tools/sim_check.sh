#!/usr/bin/env bash
# ============================================================================
# sim_check.sh  One poppy run of a self-checking bench
# ============================================================================
# Arguments: run name, bench top, log file, then sources and plusargs. The
# bench prints one PASS or FAIL line, and that line is the verdict.
set -u
name=$1
top=$2
log=$3
shift 3
simulator=${SIM_EXE:-poppy}

if ! command -v "$simulator" > /dev/null; then
  echo "FAIL  $name: simulator $simulator is not installed"
  exit 1
fi
for argument in "$@"; do
  case $argument in
    +*|-*) ;;
    *)
      if [ ! -r "$argument" ]; then
        echo "FAIL  $name: $argument cannot be read"
        exit 1
      fi
      ;;
  esac
done

mkdir -p "$(dirname "$log")"
status=0
"$simulator" sim --top "$top" --seed 1 +name="$name" "$@" > "$log" 2>&1 || status=$?

verdicts=$(grep -cE '^(PASS|FAIL)  ' "$log")
verdict=$(grep -E '^(PASS|FAIL)  ' "$log" | tail -n 1)
if [ "$verdicts" -ne 1 ]; then
  echo "FAIL  $name: $verdicts verdict lines from the bench, exit $status (see $log)"
  exit 1
fi
case $status:$verdict in
  0:PASS*)
    echo "$verdict"
    ;;
  *:FAIL*)
    echo "$verdict"
    exit 1
    ;;
  *)
    echo "FAIL  $name: the simulator ended with exit $status after '$verdict' (see $log)"
    exit 1
    ;;
esac
