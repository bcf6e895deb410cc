source flow/setup.tcl

# ROUTING ROUND
# Every detailed routing round runs in a session of its own, this script
# started again by the stage with ECO_ROUTE_ROUND set. The router keeps its
# own copy of the design between calls in one session, so it would not see
# wires taken off after a failed call.
if {[info exists ::env(ECO_ROUTE_ROUND)]} {
  set round $::env(ECO_ROUTE_ROUND)
  read_db $build_dir/5_eco_round$round.odb
  set block [ord::get_db_block]
  set drc_report $report_dir/5_eco_drc_round$round.rpt
  file delete $drc_report

  set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report \
    -droute_end_iter 64 -verbose 1]} message]

  # The router stops on a pin without access point (DRT-1231) even on nets
  # that the repair left alone. Those nets lose their wires as well, and the
  # database goes back as it was read, so the next round starts clean.
  set nets {}
  if {$failed} {
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set term [$block findITerm $pin]
      if {$term eq "NULL"} { set term [$block findBTerm $pin] }
      if {$term ne "NULL"} { lappend nets [$term getNet] }
    }
    if {[llength $nets] == 0} {
      error "ECO: detailed route round $round stopped: $message"
    }
    puts "ECO: round $round stopped on [llength $nets] pins without access point"
  } else {
    set file [open $drc_report]
    set markers 0
    foreach line [split [read $file] \n] {
      if {[string match "*violation type:*" $line]} { incr markers }
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^(net|iterm|bterm):(.+)$} $source -> kind name]} continue
        switch $kind {
          net { lappend nets [$block findNet $name] }
          iterm { lappend nets [[$block findITerm $name] getNet] }
          bterm { lappend nets [[$block findBTerm $name] getNet] }
        }
      }
    }
    close $file
    puts "ECO: round $round ended with $markers router violations"
    if {$markers == 0} {
      check_antennas -report_file $report_dir/5_eco_antenna.rpt
      write_db $build_dir/5_eco_routed.odb
      exit
    }
  }

  set rerouted 0
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rerouted
  }
  if {$rerouted == 0} {
    error "ECO: round $round left nets to reroute that have no wires left to take off"
  }
  puts "ECO: round $round takes the wires off $rerouted more nets"
  write_db $build_dir/5_eco_round[expr {$round + 1}].odb
  exit
}

read_db $build_dir/5_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_timing $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
report_stage 5_eco_before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Hold is repaired up to 6 ps, which hold inside the block loses when the
# SoC times it flat. ECO_HOLD_TARGET_PS sets another target, which serves to
# exercise the stage on a routed design that already meets this one.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : 6}]

# A routed design that meets both checks on its extracted wires passes
# through unchanged.
if {$setup_before >= 0 && $hold_before >= $hold_target} {
  puts "ECO: nothing to repair"
  write_db $build_dir/5_eco.odb
  exit
}

# The cells and nets as routed, to find what the repair touches.
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [list [expr {[$net getWire] ne "NULL"}] [net_pins $net]] }
}

# REPAIR ON EXTRACTED WIRES
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin [expr {max(5, $hold_target)}]

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES OFF
# A net loses its wires when its pins changed or one of its cells is new,
# resized or moved. The repair already takes them off the nets whose pins
# it changes.
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name 1
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set unwired 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr new_nets
    continue
  }
  lassign [dict get $nets_before $name] routed pins
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set touched [expr {$pins ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {!$touched} continue
    odb::dbWire_destroy $wire
  }
  if {$routed} { incr unwired }
}
puts "ECO: $added cells added, $resized resized or moved, $removed removed"
puts "ECO: $unwired routed nets lose their wires, $new_nets new nets"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# DETAILED ROUTE
# A round that stops on a pin without access point, or ends with router
# violations, hands the next round the database with those nets unrouted.
foreach file [glob -nocomplain $build_dir/5_eco_round*.odb $build_dir/5_eco_routed.*] { file delete $file }
write_db $build_dir/5_eco_round1.odb
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  flush stdout
  set ::env(ECO_ROUTE_ROUND) $round
  exec openroad -exit -no_init -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
  if {[file exists $build_dir/5_eco_routed.odb]} break
}
unset ::env(ECO_ROUTE_ROUND)
if {![file exists $build_dir/5_eco_routed.odb]} {
  error "ECO: detailed route not clean after $rounds rounds"
}
puts "ECO: routed clean in round $round"

# TIMING ON NEW EXTRACTION
set ::env(EXTRACT_STAGE) 5_eco_routed
exec openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/5_eco_routed.spef
read_spef -corner fast $build_dir/5_eco_routed.spef
report_stage 5_eco
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps (hold target %s ps)" \
  $setup_before $setup_after $hold_before $hold_after $hold_target]
if {$setup_after < 0 || $hold_after < 0} {
  error "ECO: timing misses on the extracted wires after the reroute"
}
file rename -force $build_dir/5_eco_routed.odb $build_dir/5_eco.odb
file rename -force $build_dir/5_eco_routed.spef $build_dir/5_eco.spef
