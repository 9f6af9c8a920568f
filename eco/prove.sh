#!/usr/bin/env bash
# ============================================================================
# prove.sh  Spare gate realization against the respin RTL
# ============================================================================
# Arguments: change (grant_limit or blackhole), base RTL folder, respin RTL
# folder, gate module, work folder.
set -u
change=$1
base_rtl=$2
respin_rtl=$3
gates=$4
work=$5
eco_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=${ASAP7_LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}

fail() {
  echo "FAIL  proof $change: $*"
  exit 1
}

# ---------------------------------------------------------------- pairs
# Each pair is proved equal in every cycle: base side first, respin second.
case $change in
  grant_limit)
    unit=rru_merge
    hooks=("u_base0.head_first gate_head_first[0]" "u_base1.head_first gate_head_first[1]")
    pairs=()
    for name in take head_pop out_valid out_token out_mem out_seq out_pass_m1 out_table \
                out_visited out_key out_v6; do
      pairs+=("base_$name respin_$name")
    done
    for pipe in 0 1; do
      pairs+=("u_base$pipe.u_gate.enable u_respin$pipe.u_gate.enable")
      pairs+=("gate_head_first[$pipe] u_respin$pipe.head_first")
      pairs+=("u_gates.pipe${pipe}_limit u_respin$pipe.grant_limit")
      for bit in 0 1 2 3; do
        pairs+=("u_gates.pipe${pipe}_ring$bit u_respin$pipe.grant_ring[$bit]")
      done
    done
    cleared="u_gates.pipe0_limit u_gates.pipe1_limit u_respin0.grant_limit u_respin1.grant_limit"
    cleared+=" u_respin0.grant_ring u_respin1.grant_ring"
    for pipe in 0 1; do
      for bit in 0 1 2 3; do
        cleared+=" u_gates.pipe${pipe}_ring$bit"
      done
    done
    start="head_valid 2'b00"
    ;;
  blackhole)
    unit=rru_pass_end
    hooks=("u_base0.status[2] gate_status[0]" "u_base1.status[2] gate_status[1]")
    pairs=()
    for name in res_valid res_seq res_entry out_valid out_seq out_pass_m1 out_table \
                out_visited out_key out_v6; do
      pairs+=("base_$name respin_$name")
    done
    for pipe in 0 1; do
      pairs+=("u_base$pipe.u_gate.enable u_respin$pipe.u_gate.enable")
      pairs+=("gate_status[$pipe] u_respin$pipe.status[2]")
    done
    cleared=""
    start=""
    ;;
  *)
    fail "no change is named $change"
    ;;
esac

for input in "$base_rtl/$unit.sv" "$respin_rtl/$unit.sv" "$respin_rtl/rru_pkg.sv" \
             "$respin_rtl/rru_clock_gate.sv" "$gates" "$eco_dir/${change}_proof.sv"; do
  [ -r "$input" ] || fail "$input cannot be read"
done

# ----------------------------------------------------------------- cells
# Only the kinds of a spare group, and fewer than 30 cells for the change.
kinds=$(grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s' "$gates" | tr -d ' ')
cells=$(printf '%s\n' $kinds | grep -c .)
spare='(TIELOx1|INVx2|BUFx4|NAND2x1|NOR2x1|AOI22x1|OAI22x1|XOR2x1|SDFHx1)_ASAP7_75t_R'
stray=$(printf '%s\n' $kinds | grep -vxE "$spare" || true)
[ -z "$stray" ] || fail "cells of no spare kind: $(echo $stray)"
[ "$cells" -gt 0 ] && [ "$cells" -lt 30 ] || fail "$cells cells, where a change may take 1 to 29"
tally=$(printf '%s\n' $kinds | sed 's/_ASAP7_75t_R//' | sort | uniq -c | awk '{printf "%s %s, ", $1, $2}')

# ------------------------------------------------------------- base unit
# The base unit is read as UNIT_base, and its hook nets are then driven from
# the gates as the metal change drives them.
rm -rf "$work"
mkdir -p "$work"
sed -E "s/^module $unit( |$)/module ${unit}_base\1/" "$base_rtl/$unit.sv" > "$work/${unit}_base.sv"
[ "$(grep -cE "^module ${unit}_base( |$)" "$work/${unit}_base.sv")" -eq 1 ] ||
  fail "$base_rtl/$unit.sv does not declare module $unit once"

# ---------------------------------------------------------------- script
# Spare cells take their function from the kit's Liberty. The proof steps
# every register each cycle, so the clock gate of the RTL is a plain wire
# here, and the enables of both sides are proved equal instead.
cat > "$work/clock_gate.v" <<'END'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
END
{
  echo "read_verilog $work/clock_gate.v"
  for group in SIMPLE_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
               AO_RVT_TT_nldm_211120.lib.gz OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
    echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group"
  done
  echo "read_verilog $gates"
  echo "read_slang --top ${change}_proof $respin_rtl/rru_pkg.sv $respin_rtl/rru_clock_gate.sv" \
       "$work/${unit}_base.sv $respin_rtl/$unit.sv $eco_dir/${change}_proof.sv"
  echo "hierarchy -check -top ${change}_proof"
  echo "proc"
  echo "flatten"
  for hook in "${hooks[@]}"; do
    echo "connect -set $hook"
  done
  echo "tee -o $work/check.txt check"
  echo "setundef -undriven -zero"
  # Counters start cleared, as one cycle with the queue empty leaves them
  # from any state, which the first step shows.
  if [ -n "$start" ]; then
    printf 'sat -seq 2 -set-at 1 %s -prove-skip 1 -verify' "$start"
    for name in $cleared; do
      printf ' -prove %s 0' "$name"
    done
    echo
  fi
  printf 'sat -tempinduct -set-init-zero -verify'
  for pair in "${pairs[@]}"; do
    printf ' -prove %s' "$pair"
  done
  echo
} > "$work/proof.ys"

# ------------------------------------------------------------------- run
status=0
yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || status=$?

# Only the spare flops' clock and scan pins may be left open: the metal
# change keeps them on the spare's clock leaf and scan chain.
[ -s "$work/check.txt" ] || fail "no connection check was written (see $work/proof.log)"
open_pins=$(grep -oE "Wire [^ ]+ is used but has no driver" "$work/check.txt" | awk '{print $2}' |
  sed -E 's/^[a-z_]+_proof\.//; s/^\\//')
flops=$(grep -oE 'SDFHx1_ASAP7_75t_R +[A-Za-z0-9_]+' "$gates" | awk '{print $2}')
scan_pins=$(for flop in $flops; do printf 'u_gates.%s.%s\n' "$flop" CLK "$flop" SE "$flop" SI; done)
stray=$(printf '%s\n' $open_pins | grep -vxF -f <(printf '%s\n' $scan_pins) || true)
[ -z "$stray" ] || fail "open inputs beside the spare flops' clock and scan pins: $(echo $stray)"

[ "$status" -eq 0 ] || fail "yosys ended with exit $status (see $work/proof.log)"
expected=$([ -n "$start" ] && echo 2 || echo 1)
proved=$(grep -c "SUCCESS!" "$work/proof.log")
[ "$proved" -eq "$expected" ] || fail "the log shows $proved proofs passed, expected $expected"
echo "PASS  proof $change: ${#pairs[@]} signal pairs equal in every cycle; $cells cells (${tally%, })"
