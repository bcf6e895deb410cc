source flow/setup.tcl
read_db $build_dir/3_place.odb
read_corner_libraries
read_timing $flow_sdc
source flow/clock_balance.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRE ESTIMATE
# Fitted to the extraction of run R17 over its 86 trunk nets (M4 and M5,
# vias included). The layer's own M5 values read 35% less resistance and
# 17% more capacitance than the routed trunk.
set clock_wire_rc {-resistance 2.82e-2 -capacitance 0.119}
set_wire_rc -clock {*}$clock_wire_rc

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that talk to them. They are taken off the net
# here and joined to the nearest register leaf of the built tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# TREE
# One tree for registers and clock gates alike. The builder's own balancing
# of gates against registers (insertion delay and delay buffers) misjudged
# the gated branches by up to 90 ps here, so it is off, and the gates are
# balanced after the tree from measured arrivals (flow/clock_balance.tcl).
# The upper half of the levels takes the builder's wide-spacing rule, where
# R17 had it on the root nets only.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -no_insertion_delay -dont_use_dummy_load -repair_clock_nets -apply_ndr half

# TRUNK
# The clock pin lies over the q1 estimate memory, about 75 um from the root
# buffer, and the port's driving cell alone took 76 ps over that wire at
# SS in R17. A BUFx24 beside the memory, level with the pin, drives it now.
set port_net [[$block findBTerm clk] getNet]
set pin_net [odb::dbNet_create $block clknet_pin]
$pin_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $pin_net
}
set pin_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clkbuf_pin]
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $pin_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 2.0]}]
set gap [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$pin_x < [$box xMin] || $pin_x > [$box xMax] || $pin_y < [$box yMin]} continue
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set pin_x [expr {[$box xMin] - $gap - [[$pin_buffer getMaster] getWidth]}]
  } else {
    set pin_x [expr {[$box xMax] + $gap}]
  }
}
$pin_buffer setLocation $pin_x [expr {$pin_y - [[$pin_buffer getMaster] getHeight]}]
$pin_buffer setPlacementStatus PLACED

# Tree buffers that drive other buffers over long wires get the BUFx24,
# which has the input capacitance of the BUFx12f and twice its drive, so
# that their delay depends less on the load of the taps added below.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set trunk_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set loads 0
  set drives_registers 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isSequential]} { set drives_registers 1 }
    incr loads
  }
  if {$drives_registers || $loads < 3} continue
  $inst swapMaster $trunk_master
  incr trunk_count
}
puts "trunk: $trunk_count tree buffers upsized to BUFx24"

# SRAMs ON REGISTER LEAVES
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net that feeds the register leaf nearest that pin. It then sits one
# level below the same branch as the leaf's registers and arrives with
# them, without loading the leaf (a shared leaf reached 83 ps of slew at the
# typical corner, against 60).
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set gap [ord::microns_to_dbu 3.0]
foreach entry $sram_clock_pins {
  lassign $entry pin root
  lassign [pin_location $pin] x y
  set best ""
  set best_distance 1e12
  foreach net [clock_leaf_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_location $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock leaf found for [[$pin getInst] getName]" }
  set feed [[[$best getInst] findITerm A] getNet]
  set sram [$pin getInst]
  set name clkbuf_sram_[string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Placed just outside the macro's halo, level with its clock pin; the
  # detailed placement below makes it legal.
  set box [$sram getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $gap : [$box xMin] - $gap - [$sram_buffer getWidth]}]
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clock from %s through %s" [$sram getName] [$feed getName] $name]
}
global_connect

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_timing $flow_sdc
set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement
detailed_placement

# GATED BRANCHES
balance_clock_gates [[$block findBTerm clk] getNet] [$db findMaster BUFx4_ASAP7_75t_L] [$db findMaster BUFx2_ASAP7_75t_L]
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
source flow/scan_order.tcl
order_scan_chains $build_dir/scan_chains.txt $report_dir/scan_order.txt
estimate_parasitics -placement
report_stage 4_cts_before_repair

# REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.txt
report_stage 4_cts
write_db $build_dir/4_cts.odb
