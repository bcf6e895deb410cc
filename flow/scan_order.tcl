# CHAIN TRACE
# The flops of chain i in shift order, followed from scan_in[i] through
# buffers to scan_out[i]. Inverters are not followed, since the shift check
# counts one inversion for each flop and none elsewhere.
proc trace_scan_chain {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_in\[$chain\] port or net" }
  set net [$port getNet]
  set flops {}
  set seen [dict create]
  while 1 {
    set next {}
    set ended 0
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach term [$net getBTerms] {
        if {[$term getName] eq "scan_out\[$chain\]"} { set ended 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [regexp {^SDF[HL]x} $master]} {
          lappend next $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend pending $output }
        }
      }
    }
    if {[llength $next] == 0 && $ended && [llength $flops]} { return $flops }
    if {[llength $next] != 1 || $ended} {
      error "chain $chain breaks after [llength $flops] flops ([llength $next] scan inputs follow)"
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} { error "chain $chain meets [$flop getName] twice" }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { error "chain $chain stops at [$flop getName], whose QN is open" }
  }
}

# ORDER FILE
# One line for each flop, chain by chain from scan_in to scan_out.
proc write_scan_chains {path} {
  set block [ord::get_db_block]
  set lines {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set domain [expr {$chain < 8 ? "clk" : "hclk"}]
    foreach flop [trace_scan_chain $block $chain] {
      lappend lines "$chain $domain [$flop getName]"
    }
  }
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# CLOCK ARRIVALS AT FF
# Early and late rising arrival of a pin at the fast corner, in ps.
proc fast_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set early ""
  set late ""
  foreach vertex [$pin vertices] {
    foreach min_max {min max} {
      set paths [$vertex path_iterator rise $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne "fast"} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$min_max eq "min"} {
          if {$early eq "" || $arrival < $early} { set early $arrival }
        } elseif {$late eq "" || $arrival > $late} {
          set late $arrival
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} { error "no clock arrival at the fast corner on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list $early $late]
}

# Driver pins of the clock tree from the root down to a leaf net
proc clock_path {net} {
  set pins {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set input A
    } else {
      break
    }
    lappend pins $driver
    set net [[$inst findITerm $input] getNet]
  }
  return [lreverse $pins]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc term_center {term} {
  set box [$term getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# HOP SKEW
# Capture late minus launch early below their last common tree pin, which is
# what hold sees of the skew once the common path is removed. A positive
# value eats into the hold slack of the scan input.
proc hop_skew {launch capture} {
  upvar #0 scan_order_flop flop
  upvar #0 scan_order_pin pin_arrival
  set launch_path [dict get $flop $launch path]
  set capture_path [dict get $flop $capture path]
  set common ""
  foreach first $launch_path second $capture_path {
    if {$first ne $second} break
    set common $first
  }
  lassign [expr {$common eq "" ? {0.0 0.0} : [dict get $pin_arrival $common]}] common_early common_late
  set launch_early [lindex [dict get $flop $launch arrival] 0]
  set capture_late [lindex [dict get $flop $capture arrival] 1]
  return [expr {($capture_late - $common_late) - ($launch_early - $common_early)}]
}

proc chain_figures {order start end} {
  upvar #0 scan_order_flop flop
  set wire 0.0
  set ports [expr {[manhattan $start [dict get $flop [lindex $order 0] center]] + [manhattan [dict get $flop [lindex $order end] center] $end]}]
  set positive 0
  set worst -1e9
  set skews {}
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set wire [expr {$wire + [manhattan [dict get $flop $launch center] [dict get $flop $capture center]]}]
    set skew [hop_skew $launch $capture]
    if {$skew > 5.0} { incr positive }
    set worst [expr {max($worst, $skew)}]
  }
  return [list $wire $ports $positive $worst]
}

# Unloaded buffers left on a scan path after its scan input moved away
proc remove_unloaded {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHAIN ORDER FROM THE CLOCK TREE
# Each chain keeps its flops, ports and domain. Its flops are grouped by
# clock leaf, and the groups are taken from the latest leaf to the earliest
# at the fast corner, so that a scan input is captured no later than its
# neighbour launches. Among the groups within a few ps of the latest one
# left, the next is the one with the least cost in wire and in hop skew.
# The flops of a group follow each other nearest first.
proc order_scan_chains {chain_file report_file {window 4.0} {skew_cost 10.0}} {
  global scan_order_flop scan_order_pin
  set block [ord::get_db_block]
  set scan_order_flop [dict create]
  set scan_order_pin [dict create]

  # Arrivals are read from the timing graph, which must be up to date.
  sta::worst_slack_cmd min

  # CHAINS AS STITCHED
  set chains {}
  for {set chain 0} {$chain < 9} {incr chain} {
    lappend chains [trace_scan_chain $block $chain]
  }

  # LEAVES AND ARRIVALS
  set paths [dict create]
  foreach order $chains {
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $paths $leaf]} {
        dict set paths $leaf [clock_path $leaf]
        foreach pin [dict get $paths $leaf] {
          if {![dict exists $scan_order_pin $pin]} { dict set scan_order_pin $pin [fast_arrival $pin] }
        }
      }
      dict set scan_order_flop $inst [dict create leaf $leaf path [concat [dict get $paths $leaf] [list [$inst findITerm CLK]]] \
        arrival [fast_arrival [$inst findITerm CLK]] center [inst_center $inst]]
    }
  }

  set report [open $report_file w]
  puts $report [format "%-6s %6s %7s %24s %24s %24s %24s" chain flops leaves \
    "flop wire um (was)" "port wire um (was)" "hops over 5 ps (was)" "worst hop ps (was)"]
  set totals {0.0 0.0 0.0 0.0}

  for {set chain 0} {$chain < 9} {incr chain} {
    set old [lindex $chains $chain]
    set start [term_center [$block findBTerm "scan_in\[$chain\]"]]
    set end [term_center [$block findBTerm "scan_out\[$chain\]"]]

    # Groups by leaf, each keyed by its mean early arrival
    set groups [dict create]
    foreach inst $old { dict lappend groups [dict get $scan_order_flop $inst leaf] $inst }
    set keys [dict create]
    dict for {leaf members} $groups {
      set sum 0.0
      foreach inst $members { set sum [expr {$sum + [lindex [dict get $scan_order_flop $inst arrival] 0]}] }
      dict set keys $leaf [expr {$sum / [llength $members]}]
    }

    # Leaf order
    set order {}
    set position $start
    set left [lsort -real -decreasing -stride 2 -index 1 [dict get $keys]]
    while {[llength $left]} {
      set latest [lindex $left 1]
      set best ""
      set best_cost 1e12
      foreach {leaf key} $left {
        if {$key < $latest - $window} break
        set members [dict get $groups $leaf]
        set entry [lindex $members 0]
        set near 1e12
        foreach inst $members {
          set step [manhattan $position [dict get $scan_order_flop $inst center]]
          if {$step < $near} {
            set near $step
            set entry $inst
          }
        }
        set cost $near
        if {[llength $order]} {
          set cost [expr {$cost + $skew_cost * max(0.0, [hop_skew [lindex $order end] $entry])}]
        }
        if {$cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      set index [lsearch -exact $left $best]
      set left [lreplace $left $index [expr {$index + 1}]]

      set members [dict get $groups $best]
      while {[llength $members]} {
        set nearest 0
        set near 1e12
        set index 0
        foreach inst $members {
          set step [manhattan $position [dict get $scan_order_flop $inst center]]
          if {$step < $near} {
            set near $step
            set nearest $index
          }
          incr index
        }
        set inst [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend order $inst
        set position [dict get $scan_order_flop $inst center]
      }
    }

    # No chain ends on a synchronizer's first stage
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [regexp {_sync\.meta\M} [[lindex $order $index] getName]]} { incr index -1 }
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # STITCHING
    # The chain runs from the buffer behind scan_in to the buffer ahead of
    # scan_out, both beside their pins. Repair buffers of the old order fall
    # away once unloaded.
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads {}
    foreach iterm [$in_net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set in_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set out_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$out_driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$out_driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by a buffer"
    }
    set out_input [[$out_driver getInst] findITerm A]

    set unloaded {}
    foreach inst $old {
      set serial_in [$inst findITerm SI]
      lappend unloaded [[$serial_in getNet] getName]
      $serial_in disconnect
    }
    lappend unloaded [[$out_input getNet] getName]
    $out_input disconnect

    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }
    $out_input connect $previous
    foreach name $unloaded { remove_unloaded $name }

    set traced [trace_scan_chain $block $chain]
    if {$traced ne $order} { error "chain $chain does not trace in the order just stitched" }

    # FIGURES
    lassign [chain_figures $old $start $end] old_wire old_ports old_positive old_worst
    lassign [chain_figures $order $start $end] wire ports positive worst
    puts $report [format "%-6d %6d %7d %13.1f (%8.1f) %13.1f (%8.1f) %13d (%8d) %13.1f (%8.1f)" $chain [llength $order] \
      [dict size $groups] $wire $old_wire $ports $old_ports $positive $old_positive $worst $old_worst]
    set totals [lmap total $totals value [list $wire $old_wire $ports $old_ports] { expr {$total + $value} }]
  }
  puts $report [format "total wire %.1f um between flops (was %.1f), %.1f um to and from the ports (was %.1f)" {*}$totals]
  close $report

  write_scan_chains $chain_file
  puts "scan order: chains reordered on the clock tree, see $report_file"
}
