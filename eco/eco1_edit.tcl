source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set database [ord::get_db]

# NETLIST LOOKUP
# The change is made on the nets of release 1.1's final database, found
# from the registers it feeds. Each lookup checks the cell it expects, so
# that a rebuilt start that differs stops the stage here.
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { error "ECO 1: no instance $name in the start database" }
  return $found
}
proc pin_net {instance pin} {
  set net [[$instance findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO 1: [$instance getName]/$pin is not connected" }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO 1: net [$net getName] has no driving cell"
}
proc expect_master {instance pattern} {
  set master [[$instance getMaster] getName]
  if {![string match $pattern $master]} {
    error "ECO 1: [$instance getName] is $master, not $pattern"
  }
}

# cfg_phase_write: D is the synchronous reset ANDed with the PILOT_PHASE write
set phase_write [inst {cfg_phase_write$_SDFF_PN0_}]
set phase_write_old [pin_net $phase_write D]
expect_master [driver $phase_write_old] NOR2x*
set wdata0 [pin_net [inst {req_wdata\[0\]$_DFFE_PP_}] QN]
set wdata1 [pin_net [inst {req_wdata\[1\]$_DFFE_PP_}] QN]
set phase0 [pin_net [inst {cfg_pilot_phase\[0\]$_SDFFE_PN0P_}] QN]
set phase1 [pin_net [inst {cfg_pilot_phase\[1\]$_SDFFE_PN0P_}] QN]

# resp_rdata[1:0]: D is the reset ANDed with an AO21 of the read enable
# (A1), the register multiplexer (A2) and the state-word return (B)
set rdata0 [inst {resp_rdata\[0\]$_SDFF_PN0_}]
set rdata1 [inst {resp_rdata\[1\]$_SDFF_PN0_}]
set rdata0_gate [driver [pin_net $rdata0 D]]
set rdata1_gate [driver [pin_net $rdata1 D]]
expect_master $rdata0_gate AND2x*
expect_master $rdata1_gate AND2x*
set rdata1_mux [pin_net $rdata1_gate B]
expect_master [driver $rdata1_mux] AO21x*
set read_enable [pin_net [driver $rdata1_mux] A1]
if {$read_enable ne [pin_net [driver [pin_net $rdata0_gate B]] A1]} {
  error "ECO 1: resp_rdata\[0\] and \[1\] have different read enables"
}

# The decode of address 0 (ID) in the read enable's cone: a tree of AND
# gates whose leaves are the QN outputs of all ten req_addr flops, which is
# true exactly when every address bit is 0.
proc and_leaves {net} {
  set source [driver $net]
  set master [[$source getMaster] getName]
  if {[string match SDF* $master] && [[$source findITerm QN] getNet] eq $net} { return [list [$source getName]] }
  if {![regexp {^AND[2-5]x} $master]} { return {} }
  set leaves {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set below [and_leaves [$iterm getNet]]
    if {[llength $below] == 0} { return {} }
    lappend leaves {*}$below
  }
  return $leaves
}
set address_registers {}
for {set bit 2} {$bit <= 11} {incr bit} { lappend address_registers [format {req_addr\[%d\]$_DFFE_PP_} $bit] }
set address_zero ""
set level [list $read_enable]
for {set depth 0} {$depth < 4 && $address_zero eq ""} {incr depth} {
  set next {}
  foreach net $level {
    if {[lsort [and_leaves $net]] eq [lsort $address_registers]} {
      set address_zero $net
      break
    }
    foreach iterm [[driver $net] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set level [lsort -unique $next]
}
if {$address_zero eq ""} { error "ECO 1: no decode of address 0 in the read enable's cone" }
puts "ECO 1: read enable [$read_enable getName], address 0 decode [$address_zero getName]"

# START CELLS
# Fillers come out, and are placed again by the final stage. Every other
# placed start cell is locked in place, and kept from repair once the new
# cells are connected. Taps and SRAMs are locked already.
remove_fillers
set start_cells {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] ne "PLACED"} continue
  $instance setPlacementStatus LOCKED
  lappend start_cells $instance
}

# NEW CELLS
global_route -start_incremental
set new_cells {}
proc add_cell {name master connections} {
  global new_cells
  set block [ord::get_db_block]
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    if {[string match eco1_* $net]} {
      set found [$block findNet $net]
      if {$found eq "NULL"} { set found [odb::dbNet_create $block $net] }
      set net $found
    }
    [$instance findITerm $pin] connect $net
  }
  lappend new_cells $instance
  return $instance
}

# A PILOT_PHASE write counts only when bits 1:0 differ from the held offset.
# Both sides are flop QN outputs, so their XOR is that of the true values.
add_cell eco1_phase_bit0 XOR2x1_ASAP7_75t_L [list A $wdata0 B $phase0 Y eco1_phase_bit0_differs]
add_cell eco1_phase_bit1 XOR2x1_ASAP7_75t_L [list A $wdata1 B $phase1 Y eco1_phase_bit1_differs]
[$phase_write findITerm D] disconnect
add_cell eco1_phase_change OA21x2_ASAP7_75t_L \
  [list A1 eco1_phase_bit0_differs A2 eco1_phase_bit1_differs B $phase_write_old Y eco1_phase_write]
[$phase_write findITerm D] connect [$block findNet eco1_phase_write]

# ID 0x4D50_5401 becomes 0x4D50_5402: on a read of address 0, bit 1 is
# forced high and bit 0 low.
[$rdata1_gate findITerm B] disconnect
add_cell eco1_id_bit1 AO21x1_ASAP7_75t_L [list A1 $read_enable A2 $address_zero B $rdata1_mux Y eco1_id_rdata1]
[$rdata1_gate findITerm B] connect [$block findNet eco1_id_rdata1]
set rdata0_old [pin_net $rdata0 D]
[$rdata0 findITerm D] disconnect
add_cell eco1_id_select NAND2x1_ASAP7_75t_L [list A $read_enable B $address_zero Y eco1_id_read_n]
add_cell eco1_id_bit0 AND2x2_ASAP7_75t_L [list A $rdata0_old B eco1_id_read_n Y eco1_id_rdata0]
[$rdata0 findITerm D] connect [$block findNet eco1_id_rdata0]

# PLACEMENT
# Each new cell starts at the mean of the pins it connects, and the
# legalizer moves it to free sites with the start cells locked.
foreach instance $new_cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $instance} continue
      lassign [[$other getInst] getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  $instance setLocation [expr {$x / $count}] [expr {$y / $count}]
  $instance setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
foreach instance $new_cells {
  lassign [$instance getLocation] x y
  puts [format "ECO 1: %s %s at (%.3f, %.3f)" [$instance getName] [[$instance getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# WIRES OFF
# Every net of a new cell loses its wires and is routed again.
set rerouted {}
foreach instance $new_cells {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend rerouted $net
  }
}
set rerouted [lsort -unique $rerouted]
set file [open $report_dir/eco1_nets.txt w]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $file [$net getName]
}
close $file
puts "ECO 1: [llength $new_cells] cells added, [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

foreach instance $start_cells { $instance setDoNotTouch 1 }
puts "ECO 1: [llength $start_cells] start cells locked and kept from repair"

# DETAILED ROUTE
# The ECO stage's routing rounds, each in a session of its own.
foreach file [glob -nocomplain $build_dir/5_eco_round*.odb $build_dir/5_eco_routed.* $build_dir/5_route.odb] { file delete $file }
write_db $build_dir/5_eco_round1.odb
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  flush stdout
  set ::env(ECO_ROUTE_ROUND) $round
  exec openroad -exit -no_init -threads $route_threads flow/eco.tcl >@ stdout 2>@ stderr
  set routed [file exists $build_dir/5_eco_routed.odb]
  puts "ECO 1: round $round returned, routed database [expr {$routed ? "written" : "not written"}]"
  if {$routed} break
}
if {!$routed} {
  error "ECO 1: detailed route not clean after $rounds rounds"
}
puts "ECO 1: routed clean in round $round"
file rename -force $build_dir/5_eco_routed.odb $build_dir/5_route.odb
