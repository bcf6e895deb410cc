# CLOCK GATE BALANCING
# The tree builder takes each clock gate as one sink of the register tree,
# so the registers behind a gate arrive later than the ungated ones by the
# gate's own delay and its subtree, 70 to 150 ps here. Each gate is fed
# instead from a net further up the same tree, through a tap buffer of its
# own, and delay buffers bring its registers to a common target. Early
# register leaves are delayed towards the same target. Arrivals are read at
# the slow corner with placement parasitics.

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Register and SRAM clock pins below a net, through buffers but not gates
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $inst]} continue
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Nets below a root that drive registers, through buffers but not gates
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![is_clock_gate $inst]} {
        set has_register 1
      }
    }
    if {$has_register && [$net getFirstOutput] ne "NULL"} { lappend leaves $net }
  }
  return $leaves
}

# Register clock pins on one leaf net
proc leaf_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} { lappend sinks $iterm }
  }
  return $sinks
}

# Worst slew at the slow corner over the given pins, in ps
proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [sta::time_sta_ui [[lindex [$pin vertices] 0] slew rise max]]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Arrival below which the given share of the pins lie
proc arrival_percentile {iterms share} {
  set arrivals [lsort -real [lmap iterm $iterms { pin_arrival $iterm }]]
  return [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [pin_arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

# Buffer of a clock branch, placed at a point and connected between two nets
proc add_clock_buffer {master name from to x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A tap buffer takes the input net of a tree buffer and sits beside it. It
# drives the wire to its gate, so a long one gets a BUFx12. The BUFx12f
# would load the upper tree with twice the input capacitance, and in R17 a
# level-one net carried eight taps.
proc move_tap {buffer above gate} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [[$above findITerm A] getNet]
  lassign [$above getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
  set master [[ord::get_db] findMaster [expr {$distance > 40 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  $buffer swapMaster $master
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

proc balance_clock_gates {root_net tap_master delay_master} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} { lappend gates $inst }
  }

  # The kit's x1 gate in RVT is a slow driver for a subtree root
  set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  foreach gate $gates { $gate swapMaster $gate_master }

  # Target: the arrival that nine in ten of the ungated registers and SRAMs
  # reach. The ungated tree cannot be made earlier, so its late tail bounds
  # the skew, and early leaves are delayed towards it below.
  set ungated [sinks_below $root_net]
  set share 0.9
  set target [arrival_percentile $ungated $share]
  puts [format "clock balance: %d ungated sinks, target %.1f ps" [llength $ungated] $target]

  # Tap points
  # Each gate's clock pin moves to a tap buffer of its own, which sits beside
  # a buffer of the register tree further up and takes that buffer's input.
  # The tap level is the lowest one whose arrival leaves the gate's subtree
  # time to reach the target, counting 20 ps and 0.3 ps/um for the tap and
  # its wire. A group still late after that moves up a level at a time.
  set taps {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set gated [sinks_below [[$gate findITerm GCLK] getNet]]
    if {![llength $gated]} continue
    set behind [expr {[mean_arrival $gated] - [pin_arrival $clock_pin]}]
    set ancestors {}
    set net [$clock_pin getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      lappend ancestors [$driver getInst]
      set net [$input getNet]
    }
    set name clkbuf_tap_[string map {. _ \\ {} [ _ ] _} [$gate getName]]
    set feed [odb::dbNet_create $block ${name}_net]
    $feed setSigType CLOCK
    set buffer [odb::dbInst_create $block $tap_master $name]
    [$buffer findITerm Y] connect $feed
    $clock_pin disconnect
    $clock_pin connect $feed
    lassign [$gate getLocation] gate_x gate_y
    set level [llength $ancestors]
    for {set index 0} {$index < [llength $ancestors]} {incr index} {
      set above [lindex $ancestors $index]
      lassign [$above getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      set reach [expr {[pin_arrival [$above findITerm A]] + 20.0 + 0.3 * $distance + $behind}]
      if {$reach <= $target} {
        set level $index
        break
      }
    }
    if {$level >= [llength $ancestors]} { set level [expr {[llength $ancestors] - 1}] }
    move_tap $buffer [lindex $ancestors $level] $gate
    lappend taps [list $gate $buffer $gated $ancestors $level]
  }

  # Late groups one level up, against the target as the taps leave it
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set target [arrival_percentile $ungated $share]
    set retapped {}
    set moved 0
    foreach entry $taps {
      lassign $entry gate buffer gated ancestors level
      if {[mean_arrival $gated] > $target + 3.0 && $level + 1 < [llength $ancestors]} {
        incr level
        move_tap $buffer [lindex $ancestors $level] $gate
        incr moved
      }
      lappend retapped [list $gate $buffer $gated $ancestors $level]
    }
    set taps $retapped
    puts [format "clock balance: target %.1f ps, %d taps moved up" $target $moved]
    if {!$moved} break
  }
  estimate_parasitics -placement
  foreach entry $taps {
    lassign $entry gate buffer gated ancestors level
    puts [format "clock balance: %s tapped beside %s, %d levels up, registers at %.1f ps" \
      [$gate getName] [[lindex $ancestors $level] getName] $level [mean_arrival $gated]]
  }

  # Delay buffers between each tap and its gate. The first round takes a
  # buffer as 22 ps, and later rounds use the delay the first one measured.
  set step 22.0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set target [arrival_percentile $ungated $share]
    set added 0
    set before {}
    foreach entry $taps {
      lassign $entry gate buffer gated ancestors level
      set now [mean_arrival $gated]
      set count [expr {int(floor(($target - $now) / $step + 0.5))}]
      if {$count <= 0} continue
      lappend before [list $gated $now $count]
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set net [$clock_pin getNet]
        set name [$buffer getName]_delay_${round}_$index
        set next [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        $clock_pin disconnect
        add_clock_buffer $delay_master $name $net $next [expr {$x - 2 * [$delay_master getWidth]}] $y
        $clock_pin connect $next
        incr added
      }
    }
    puts [format "clock balance: round %d added %d delay buffers" $round $added]
    if {!$added} break
    estimate_parasitics -placement
    set shift 0.0
    set count_all 0
    foreach entry $before {
      lassign $entry gated now count
      set shift [expr {$shift + [mean_arrival $gated] - $now}]
      incr count_all $count
    }
    set step [expr {max(5.0, $shift / $count_all)}]
    puts [format "clock balance: one delay buffer moves %.1f ps" $step]
  }

  # FINE TRIM
  # A delay buffer moves a group by about 22 ps. What is left is trimmed by
  # the drive of the last buffer ahead of each gate, tried in turn. A swap
  # changes no wire, so the timer only updates the delays.
  estimate_parasitics -placement
  set target [arrival_percentile $ungated $share]
  set db [ord::get_db]
  set drives {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
  foreach entry $taps {
    lassign $entry gate buffer gated ancestors level
    set last [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$last eq "NULL"} continue
    set last [$last getInst]
    set best [[$last getMaster] getName]
    set best_error [expr {abs([mean_arrival $gated] - $target)}]
    if {$best_error < 3.0} continue
    foreach drive $drives {
      set master [$db findMaster ${drive}_ASAP7_75t_L]
      $last swapMaster $master
      set error [expr {abs([mean_arrival $gated] - $target)}]
      if {$error < $best_error} {
        set best $drive
        set best_error $error
      }
    }
    $last swapMaster [$db findMaster [regsub {_ASAP7_75t_L$} $best {}]_ASAP7_75t_L]
  }

  estimate_parasitics -placement
  foreach entry $taps {
    lassign $entry gate buffer gated ancestors level
    puts [format "clock balance: %s registers at %.1f ps (target %.1f)" [$gate getName] [mean_arrival $gated] $target]
  }

  # EARLY LEAVES AND LEAF TRIM
  # Register leaves that arrive more than half a delay buffer before the
  # target get one ahead of their own buffer, once the gates have taken
  # their final taps. A net that also feeds tree buffers, which the builder
  # leaves now and then near a gate, gets it in front of its registers only.
  # Each resize below loads its parent net, so both steps run twice.
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set target [arrival_percentile $ungated $share]
    set leaves [clock_leaf_nets $root_net]
    foreach entry $taps {
      lappend leaves {*}[clock_leaf_nets [[[lindex $entry 0] findITerm GCLK] getNet]]
    }
    set trimmed 0
    foreach net $leaves {
      set sinks [leaf_registers $net]
      if {[mean_arrival $sinks] > $target - 11.0} continue
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      set name [$driver getName]_delay_$pass
      set next [odb::dbNet_create $block ${name}_net]
      $next setSigType CLOCK
      lassign [$driver getLocation] x y
      if {[llength $sinks] < [llength [$net getITerms]] - 1} {
        add_clock_buffer $delay_master $name $net $next [expr {$x + [[$driver getMaster] getWidth]}] $y
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $next
        }
      } else {
        set input [$driver findITerm A]
        set feed [$input getNet]
        $input disconnect
        add_clock_buffer $delay_master $name $feed $next [expr {$x - [$delay_master getWidth]}] $y
        $input connect $next
      }
      incr trimmed
    }
    puts [format "clock balance: %d early register leaves delayed" $trimmed]

    # Every register leaf, gated or not, is brought towards the target by the
    # drive of its own buffer, which moves it by 1 to 15 ps where a delay
    # buffer moves it by 22. Late leaves in the west gain a few ps from a
    # stronger drive. The slew at the registers is held to 70 ps at the slow
    # corner, which keeps it under 60 ps at the typical one.
    estimate_parasitics -placement
    set target [arrival_percentile $ungated $share]
    set leaves [clock_leaf_nets $root_net]
    foreach entry $taps {
      lappend leaves {*}[clock_leaf_nets [[[lindex $entry 0] findITerm GCLK] getNet]]
    }
    set drives {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
    set resized 0
    foreach net $leaves {
      set sinks [leaf_registers $net]
      if {[llength $sinks] < [llength [$net getITerms]] - 1} continue
      set last [[$net getFirstOutput] getInst]
      set original [[$last getMaster] getName]
      if {![string match BUF* $original]} continue
      set best $original
      set best_error [expr {abs([mean_arrival $sinks] - $target)}]
      if {$best_error < 2.0} continue
      foreach drive $drives {
        set master [$db findMaster ${drive}_ASAP7_75t_L]
        $last swapMaster $master
        set error [expr {abs([mean_arrival $sinks] - $target)}]
        if {$error < $best_error - 0.5 && [worst_slew $sinks] <= 70.0} {
          set best [$master getName]
          set best_error $error
        }
      }
      $last swapMaster [$db findMaster $best]
      if {$best ne $original} { incr resized }
    }
    puts [format "clock balance: %d of %d register leaves resized" $resized [llength $leaves]]
  }
}
