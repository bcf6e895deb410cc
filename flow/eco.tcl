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

# HOLD AT FF ALONE
# Sign-off times each corner in a session of its own, and the SDC then puts
# the port delays on the register nearest that corner's mean arrival. With
# both corners in one session it takes one register for both, which was
# 1 ps late at FF in R17, so hold from the ports read 1 ps better than in
# sign-off. The stage reads hold in a session of the fast corner alone too.
if {[info exists ::env(ECO_FAST_HOLD)]} {
  set stage $::env(ECO_FAST_HOLD)
  read_db $build_dir/$stage.odb
  foreach lib [concat $fast_libs $macro_libs] { read_liberty $lib }
  read_spef $build_dir/$stage.spef
  set ::clock_tree_built 1
  read_timing $flow_sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/$stage.spef
  set file [open $report_dir/${stage}_fast_hold.txt w]
  puts $file [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $file
  exit
}

# PASSES
# Each pass of repair, reroute and extraction runs in a session of its own,
# and the next session times the new wires. The first reads the routed
# stage. A pass that still misses is repaired once more, and the session
# after the last pass only judges.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set passes 2
if {$pass == 1} {
  set source 5_route
  foreach file [glob -nocomplain $build_dir/5_eco_pass*.* $build_dir/5_eco.odb $build_dir/5_eco.spef] { file delete $file }
} else {
  set source 5_eco_pass[expr {$pass - 1}]
}
read_db $build_dir/$source.odb
read_corner_libraries
set block [ord::get_db_block]

# EXTRACTED TIMING
# The SDC puts the port delays on the register nearest the mean clock
# arrival as it measures it when read, so the SPEF is read first, as
# sign-off reads it. Read without it, the SDC took a register 7 ps later at
# FF, and hold from scan_in and fft3_data read 7 ps better than sign-off.
# The SPEF is read again after the SDC, since the timer keeps each net's
# reduced model from the first arrival that the SDC asks for.
proc read_extraction {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extraction $build_dir/$source.spef
set ::clock_tree_built 1
read_timing $flow_sdc
set_propagated_clock [all_clocks]
read_extraction $build_dir/$source.spef
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "ECO: port delays of [lindex [split $key ,] 0] from [lindex [split $key ,] 1]"
}
report_stage [expr {$pass == 1 ? "5_eco_before" : "5_eco_pass[expr {$pass - 1}]"}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_both [sta::time_sta_ui [sta::worst_slack_cmd min]]
flush stdout
set ::env(ECO_FAST_HOLD) $source
exec openroad -exit -no_init -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
unset ::env(ECO_FAST_HOLD)
set file [open $report_dir/${source}_fast_hold.txt]
set hold_fast [string trim [read $file]]
close $file
set hold [expr {min($hold_both, $hold_fast)}]
if {$pass == 1} { set ::env(ECO_BEFORE) [list $setup $hold] }
lassign $::env(ECO_BEFORE) setup_before hold_before

# Slew and capacitance against the Liberty limits at both corners. The
# routing stage repairs them with a margin on the global-route estimate,
# which left 12 pins of one 61-load net 1% over the slew limit on the
# extracted wires of run R23.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Hold is repaired up to 6 ps, which hold inside the block loses when the
# SoC times it flat. ECO_HOLD_TARGET_PS sets another target, which serves to
# exercise the stage on a routed design that already meets this one.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : 6}]
puts [format "ECO: pass %d reads setup %.1f ps, hold %.1f ps (%.1f ps with both corners), %d slew or capacitance misses on %s.spef (hold target %s ps)" \
  $pass $setup $hold $hold_both $electrical $source $hold_target]

# A design that meets both on its extracted wires ends the stage, the
# routed stage's unchanged.
if {$setup >= 0 && $hold >= $hold_target && $electrical == 0} {
  report_stage 5_eco
  if {$pass == 1} {
    puts "ECO: nothing to repair"
    write_db $build_dir/5_eco.odb
    file copy -force $build_dir/$source.spef $build_dir/5_eco.spef
  } else {
    puts [format "ECO: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps after %s" \
      $setup_before $setup $hold_before $hold [expr {$pass == 2 ? "one pass" : "two passes"}]]
    file rename -force $build_dir/$source.odb $build_dir/5_eco.odb
    file rename -force $build_dir/$source.spef $build_dir/5_eco.spef
  }
  exit
}
if {$pass > $passes} {
  report_stage 5_eco
  set misses {}
  if {$hold < $hold_target} { lappend misses [format "hold %.1f ps is below its target of %s ps" $hold $hold_target] }
  if {$setup < 0} { lappend misses [format "setup %.1f ps is below zero" $setup] }
  if {$electrical > 0} { lappend misses "$electrical pins miss their slew or capacitance limit" }
  error "ECO: after $passes passes on the extracted wires, [join $misses { and }]"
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
# Repair and legalization, twice over. Cells that a repair left alone are
# locked, so that only new and resized cells move.
global_route -start_incremental
set_placement_padding -global -left 0 -right 0
# The repair sees hold with both corners, so its margin takes what that
# view reads above the fast corner alone.
set hold_margin [expr {max(5, $hold_target) + max(0, $hold_both - $hold_fast)}]
puts [format "ECO: pass %d repairs hold with a margin of %.1f ps" $pass $hold_margin]
foreach step {1 2} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  # After a hold repair the resizer estimates nets from the global routes,
  # and it can stop on a net whose routes it cannot build into a tree
  # (RSZ-0074, R30). A stop in the second repair is reported, and the next
  # pass judges the result on extracted wires.
  if {[catch {
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_hold $hold_margin
  } message]} {
    if {$step == 1} { error $message }
    puts "ECO: pass $pass: the second repair stopped: $message"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$step == 2} break

  # Legalization moves new cells without a new estimate of their nets, and
  # the first repair's buffers sat up to 10 um from where it timed them
  # (R14). Their pins are connected again, which drops those nets'
  # parasitics, so that the second repair estimates them where they stand.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm disconnect
      $iterm connect $net
    }
  }
}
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
puts "ECO: pass $pass: $added cells added, $resized resized or moved, $removed removed"
puts "ECO: pass $pass: $unwired routed nets lose their wires, $new_nets new nets"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion_pass$pass.rpt

# DETAILED ROUTE
# A round that stops on a pin without access point, or ends with router
# violations, hands the next round the database with those nets unrouted.
foreach file [glob -nocomplain $build_dir/5_eco_round*.odb $build_dir/5_eco_routed.*] { file delete $file }
write_db $build_dir/5_eco_round1.odb
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  flush stdout
  set ::env(ECO_ROUTE_ROUND) $round
  exec openroad -exit -no_init -threads $route_threads flow/eco.tcl >@ stdout 2>@ stderr
  if {[file exists $build_dir/5_eco_routed.odb]} break
}
unset ::env(ECO_ROUTE_ROUND)
if {![file exists $build_dir/5_eco_routed.odb]} {
  error "ECO: pass $pass: detailed route not clean after $rounds rounds"
}
puts "ECO: pass $pass routed clean in round $round"

# NEW EXTRACTION
set ::env(EXTRACT_STAGE) 5_eco_routed
exec openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
file rename -force $build_dir/5_eco_routed.odb $build_dir/5_eco_pass$pass.odb
file rename -force $build_dir/5_eco_routed.spef $build_dir/5_eco_pass$pass.spef

# NEXT PASS
flush stdout
set ::env(ECO_PASS) [expr {$pass + 1}]
exec openroad -exit -no_init -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
