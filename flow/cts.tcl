source flow/setup.tcl
read_db $build_dir/3_place.odb
read_corner_libraries
read_timing $flow_sdc
set block [ord::get_db_block]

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
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -no_insertion_delay -dont_use_dummy_load -repair_clock_nets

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
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} continue
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set has_register 1
      }
    }
    if {$has_register} { lappend leaves $net }
  }
  return $leaves
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gap [ord::microns_to_dbu 3.0]
foreach entry $sram_clock_pins {
  lassign $entry pin root
  lassign [pin_location $pin] x y
  set best ""
  set best_distance 1e12
  foreach net [leaf_nets $root] {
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
estimate_parasitics -placement
detailed_placement

# GATED BRANCHES
source flow/clock_balance.tcl
set db [ord::get_db]
balance_clock_gates [[$block findBTerm clk] getNet] [$db findMaster BUFx4_ASAP7_75t_L] [$db findMaster BUFx2_ASAP7_75t_L]
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_before_repair

# REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.txt
report_stage 4_cts
write_db $build_dir/4_cts.odb
