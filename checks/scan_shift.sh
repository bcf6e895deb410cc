#!/usr/bin/env bash
set -uo pipefail

build_dir=${BUILD_DIR:-build/calpe_mpt}
database=${SCAN_DB:-$build_dir/3_place.odb}
chain_file=${SCAN_CHAINS:-$build_dir/scan_chains.txt}
work=${SCAN_WORK:-$build_dir/scan_shift}
netlist=${SCAN_NETLIST:-}
checks=$(dirname "$0")

fail() {
  echo "$1"
  echo "CHECK scan_shift FAIL"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
[ -s "$chain_file" ] || fail "no chain order in $chain_file"
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# NETLIST
# Cells without signal pins (taps, fill) are left out of the netlist.
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "no database $database"
  netlist=$work/netlist.v
  cat > "$work/write_netlist.tcl" << EOF
read_db $database
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!\$signals} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  rm -f "$netlist"
  timeout 900 openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $work/write_netlist.log"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# Combinational cells come from the kit's Liberty, sequential ones and the
# SRAM stubs from scan_shift_cells.v.
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO OA INVBUF SIMPLE; do
    libraries="$libraries $(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
timeout 600 yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models failed, see $work/cells.log"

# CHAIN LENGTHS AND FLOP PROBES
# Every line of the order file names one flop, so each position of a chain
# is probed in the netlist under the name the file gives.
awk 'NF != 3 || $1 !~ /^[0-8]$/ || $2 !~ /^h?clk$/ {print "unreadable line " NR ": " $0; bad = 1} END {exit bad}' \
  "$chain_file" || fail "the order file $chain_file has lines that are not 'chain domain flop'"
lengths=$(awk '{count[$1]++} END {for (chain in count) printf "+length%s=%d ", chain, count[chain]}' "$chain_file")
awk '
  BEGIN { print "task automatic check_all_flops(input int edge_count);" }
  {
    name = $3
    gsub(/\\/, "", name)
    position[$1]++
    printf "  check_flop(%d, %d, \"%s\", dut.\\%s .QN, edge_count);\n", $1, position[$1], name, name
  }
  END { print "endtask" }
' "$chain_file" > "$work/scan_flops.svh" || fail "cannot write $work/scan_flops.svh"

# SIMULATION
timeout 900 iverilog -g2012 -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$checks/scan_shift_tb.sv" "$checks/scan_shift_cells.v" "$work/cells.v" "$netlist" \
  > "$work/compile.log" 2>&1 || fail "compilation failed, see $work/compile.log"
timeout 1800 vvp -n "$work/scan_shift.vvp" $lengths > "$work/scan_shift.log" 2>&1
status=$?
grep -v '\$finish called' "$work/scan_shift.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
result=$(grep -v '\$finish called' "$work/scan_shift.log" | tail -n 1)
[ "$result" = "CHECK scan_shift PASS" ] && exit 0
[ "$result" = "CHECK scan_shift FAIL" ] || echo "CHECK scan_shift FAIL"
exit 1
