#!/usr/bin/env bash
# Usage: checks/reset_x.sh [OUTPUT] [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ that design.json names (default: the checkout).
set -u -o pipefail

output=${1:-build/calpe_mpt/checks/reset_x.txt}
root=${2:-.}
work=$(dirname "$output")/reset_x
taps=${TAPS:-4}
kit=${FLOW_HOME:-}/platforms/asap7

fail() {
  echo "reset_x: $*"
  echo "CHECK reset_x FAIL"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
rm -f "$output" "$work"/*.log
[ -d "$kit" ] || fail "no ASAP7 kit under FLOW_HOME"

# RTL FILES
files=$(python3 -c "import json; print(' '.join('$root/' + name for name in json.load(open('design.json'))['files']))") \
  || fail "cannot read design.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

# REGISTER LIST
# Yosys elaborates the RTL to find every register, its clock domain and
# whether a clock gate drives it.
TMPDIR=/tmp timeout 600 yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  read_verilog -lib checks/fakeram_models.v
  read_slang --top calpe_mpt -G TAPS=$taps $files
  hierarchy -top calpe_mpt
  proc
  flatten
  opt_clean
  write_json $work/rtl.json" >/dev/null 2>&1 \
  || fail "yosys could not elaborate the RTL (see $work/yosys.log)"
python3 checks/reset_x_registers.py "$work/rtl.json" "$work/reset_x" \
  || fail "no register list"

# SIMULATION
timeout 600 iverilog -g2012 -o "$work/reset_x.vvp" -I "$work" -s reset_x_tb -Preset_x_tb.TAPS="$taps" \
  checks/reset_x_tb.sv $files checks/fakeram_models.v \
  "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$kit/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" >"$work/iverilog.log" 2>&1 \
  || fail "iverilog failed (see $work/iverilog.log)"

scenarios="both rst_n hresetn"
for scenario in $scenarios; do
  for gates in built open; do
    log=$work/${scenario}_$gates.log
    extra=""
    [ "$gates" = open ] && extra=+open_gates
    timeout 600 vvp -n "$work/reset_x.vvp" +scenario="$scenario" $extra >"$log" 2>&1 \
      || fail "simulation $scenario ($gates gates) stopped (see $log)"
    grep -q "^OUTPUTS" "$log" || fail "simulation $scenario ($gates gates) did not finish (see $log)"
  done
done

# RESULTS
# A register that is unknown at the end of reset with the gates as built,
# and known when every gate passes the clock, missed its reset behind a gate.
unknown_in_reset() {
  grep "^UNKNOWN REGISTER .*(from unknown, in reset)" "$1" | awk '{print $3}' | sort
}
for scenario in $scenarios; do
  comm -23 <(unknown_in_reset "$work/${scenario}_built.log") <(unknown_in_reset "$work/${scenario}_open.log") \
    >"$work/${scenario}_missed.txt"
done

{
  for scenario in $scenarios; do
    built=$work/${scenario}_built.log
    read -r unknown samples < <(sed -n 's/^OUTPUTS \([0-9]*\) of \([0-9]*\) .*/\1 \2/p' "$built")
    read -r registers_unknown registers gated_unknown gated < <(sed -n \
      's/^REGISTERS \([0-9]*\) of \([0-9]*\) unknown, behind clock gates \([0-9]*\) of \([0-9]*\) (from unknown, in reset)/\1 \2 \3 \4/p' "$built")
    after=$(sed -n 's/^REGISTERS \([0-9]*\) of .*(from unknown, after release)/\1/p' "$built")
    echo "FIGURE ${scenario}_output_samples $samples"
    echo "FIGURE ${scenario}_output_unknown_samples $unknown"
    echo "FIGURE ${scenario}_registers $registers"
    echo "FIGURE ${scenario}_registers_unknown_in_reset $registers_unknown"
    echo "FIGURE ${scenario}_registers_unknown_after_release $after"
    echo "FIGURE ${scenario}_gated_registers $gated"
    echo "FIGURE ${scenario}_gated_unknown_in_reset $gated_unknown"
    echo "FIGURE ${scenario}_gated_missed_reset $(wc -l <"$work/${scenario}_missed.txt")"
  done
} >"$output" || fail "cannot write $output"
cat "$output"

for scenario in $scenarios; do
  grep "^UNKNOWN OUTPUT" "$work/${scenario}_built.log" | sed "s/^/$scenario: /"
  sed "s/^/$scenario: missed its reset behind a clock gate: /" "$work/${scenario}_missed.txt"
done

# VERDICT
# Every judged output sample must be known, every gated register that takes
# a reset must leave X, and the register list must hold clock gates.
misses=0
grep -q "^FIGURE both_gated_registers [1-9]" "$output" || misses=$((misses + 1))
misses=$((misses + $(awk '/_output_unknown_samples|_gated_missed_reset/ && $3 != 0' "$output" | wc -l)))
for scenario in $scenarios; do
  for name in output_samples registers gated_missed_reset; do
    grep -q "^FIGURE ${scenario}_$name [0-9]" "$output" || misses=$((misses + 1))
  done
done

if [ "$misses" -eq 0 ]; then
  echo "CHECK reset_x PASS"
else
  echo "CHECK reset_x FAIL"
  exit 1
fi
