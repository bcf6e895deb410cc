set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The placement stage sources flow/scan_replace.tcl first, which defines
# clock_domain, the trace from a clock pin back to its port.

# SNAKE ORDER
# An even number of columns puts both ends of a chain on the south side of
# its region, nearest the test pins.
proc snake {cells} {
  set count [llength $cells]
  if {$count < 4} { return [lmap cell $cells { lindex $cell 0 }] }
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {2 * max(1, round(sqrt($count * $width / (3.0 * $height)) / 2.0))}]
  set columns [expr {min($columns, 2 * ($count / 2))}]

  set by_x [lsort -real -index 1 $cells]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach cell [lsort -real -index 2 $direction [lrange $by_x $first $last]] {
      lappend order [lindex $cell 0]
    }
  }
  return $order
}

# SCAN FLOPS BY DOMAIN
# The first stage of a synchronizer is its register meta.
set scan_masters [dict values $scan_twin]
set flops [dict create clk {} hclk {}]
set first_stage [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_ASAP7_75t_\w+$} $master -> base] || $base ni $scan_masters} continue
  set name [$inst getName]
  if {[string match SDFL* $base]} { error "$name shifts on the falling edge, which the chains do not allow for" }
  if {![$inst isPlaced]} { error "$name is not placed, so it cannot be stitched by location" }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain ni {clk hclk}} { error "clock pin of $name traces to '$domain', not to clk or hclk" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops $domain [list $inst $x $y]
  if {[regexp {_sync\.meta\M} $name]} { dict set first_stage $inst 1 }
}

# CHAIN ORDER
# Four columns of equal count, each cut into a south and a north half, hold
# chains 0 to 7. Chain 8 takes every hclk flop.
set compute [dict get $flops clk]
set total [llength $compute]
set sizes {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend sizes [expr {$total / 8 + ($chain < $total % 8)}]
}

set chains [dict create]
set by_x [lsort -real -index 1 $compute]
set start 0
for {set column 0} {$column < 4} {incr column} {
  set south [lindex $sizes [expr {2 * $column}]]
  set north [lindex $sizes [expr {2 * $column + 1}]]
  set by_y [lsort -real -index 2 [lrange $by_x $start [expr {$start + $south + $north - 1}]]]
  dict set chains [expr {2 * $column}] [snake [lrange $by_y 0 [expr {$south - 1}]]]
  dict set chains [expr {2 * $column + 1}] [snake [lrange $by_y $south end]]
  incr start [expr {$south + $north}]
}
dict set chains 8 [snake [dict get $flops hclk]]

# No chain ends on a synchronizer first stage
dict for {chain order} $chains {
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [dict exists $first_stage [lindex $order $index]]} { incr index -1 }
  if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
  set moved [lindex $order $index]
  dict set chains $chain [concat [lreplace $order $index $index] [list $moved]]
}

# UNLOADED TIES AND BUFFERS
proc remove_dead {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { return }
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCHING
# Synthesis drives each scan_out by a buffer from a tie cell. The buffer
# stays as the port buffer and takes the last QN of the chain.
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %10s %12s  %-40s %s" chain domain flops "SI um" "longest um" "first flop" "last flop"]
set lengths {}

for {set chain 0} {$chain < 9} {incr chain} {
  set domain [expr {$chain < 8 ? "clk" : "hclk"}]
  set order [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan_in or scan_out port for chain $chain" }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set wire 0.0
  set longest 0.0
  set last_position {}
  foreach inst $order {
    set serial_in [$inst findITerm SI]
    if {[$serial_in getNet] ne "NULL"} { $serial_in disconnect }
    $serial_in connect $previous

    set serial_out [$inst findITerm QN]
    set previous [$serial_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $serial_out connect $previous
    }

    set box [$inst getBBox]
    set position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$last_position ne {}} {
      set step [expr {abs([lindex $position 0] - [lindex $last_position 0]) + abs([lindex $position 1] - [lindex $last_position 1])}]
      set wire [expr {$wire + $step}]
      set longest [expr {max($longest, $step)}]
    }
    set last_position $position
  }

  set port_net [$scan_out getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    remove_dead $old
  } else {
    # A port driven straight from a tie gets a buffer of its own.
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $scan_out connect $port_net
    }
    if {$driver ne ""} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie or a buffer"
      }
      if {[llength [$port_net getITerms]] > 1} { error "the net of scan_out\[$chain\] also feeds logic" }
      odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set last_box [[lindex $order end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
  }

  lappend lengths [llength $order]
  puts $report [format "%-6d %-6s %7d %10.1f %12.1f  %-40s %s" $chain $domain [llength $order] $wire $longest \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set compute_lengths [lrange $lengths 0 7]
puts $report ""
puts $report "clk chains: [tcl::mathfunc::min {*}$compute_lengths] to [tcl::mathfunc::max {*}$compute_lengths] flops"
set ends 0
dict for {chain order} $chains {
  if {[dict exists $first_stage [lindex $order end]]} { incr ends }
}
puts $report "synchronizer first stages: [dict size $first_stage], at a chain end: $ends"
close $report
puts "scan stitching: chain lengths $lengths"

# ORDER FILE
# Traced from the ports through the stitched netlist. The clock tree stage
# orders the chains again and writes the file anew.
source flow/scan_order.tcl
write_scan_chains $build_dir/scan_chains.txt
