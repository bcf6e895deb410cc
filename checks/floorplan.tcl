#!/bin/sh
# Usage: checks/floorplan.tcl [--stitched] [--netlist FILE] DATABASE [OUTPUT] \
CHECK_ARGS="$*" timeout 3600 openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; [ $status -gt 1 ] && echo "floorplan: openroad stopped with status $status" && echo "CHECK floorplan FAIL"; exit $status

# ARGUMENTS
# The netlist gives the starting utilization and defaults to the synthesized
# one beside the database. --stitched fails a database without scan chains.
set stitched 0
set netlist ""
set positional {}
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
for {set index 0} {$index < [llength $arguments]} {incr index} {
  set argument [lindex $arguments $index]
  switch -- $argument {
    --stitched { set stitched 1 }
    --netlist { set netlist [lindex $arguments [incr index]] }
    default { lappend positional $argument }
  }
}
lassign $positional database output
if {$output eq ""} { set output build/calpe_mpt/checks/floorplan.txt }
if {$netlist eq ""} { set netlist [file join [file dirname $database] 1_synth.v] }

set figures {}
set misses 0
proc figure {name value} {
  global figures
  lappend figures $name $value
}
proc miss {message} {
  global misses
  incr misses
  puts "MISS $message"
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc box_of {object} {
  return [corners [$object getBBox]]
}

# True when two boxes come closer than the margin (touching at it is allowed)
proc closer {first second margin} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 < $u1 + $margin && $u0 < $x1 + $margin && $y0 < $v1 + $margin && $v0 < $y1 + $margin}]
}

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [regexp {^SDF[HL]x} $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return $found
}

if {[catch {
  if {$database eq "" || ![file readable $database]} { error "no database '$database'" }
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [corners [$block getDieArea]]
  set core [corners [$block getCoreArea]]
  lassign $die die_left die_bottom die_right die_top
  lassign $core core_left core_bottom core_right core_top
  set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom) / $dbu / $dbu}]

  # STAGE
  set macros {}
  set cells {}
  set logic 0
  set placed 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    lappend cells $inst
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "CORE_WELLTAP"} continue
    incr logic
    if {[$inst isPlaced]} { incr placed }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set stage routed
  } elseif {$logic && $placed >= 0.99 * $logic} {
    set stage placed
  } else {
    set stage floorplan
  }
  puts "database $database, stage $stage"

  # OUTLINE
  set core_width [expr {double($core_right - $core_left) / $dbu}]
  set core_height [expr {double($core_top - $core_bottom) / $dbu}]
  set aspect [expr {$core_width / $core_height}]
  figure core_width_um [format %.3f $core_width]
  figure core_height_um [format %.3f $core_height]
  figure core_aspect [format %.4f $aspect]
  if {abs($aspect - 1.6) > 0.02} { miss [format "core aspect %.4f, the plan's is 1.6 +-0.02 with the long side east-west" $aspect] }

  # STARTING UTILIZATION
  # Synthesized cells with each flop at the area of its scan twin, and the
  # SRAMs, over the core
  if {![file readable $netlist]} { error "no netlist '$netlist' for the starting utilization" }
  set file [open $netlist]
  set counts [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s} $line -> master]} { dict incr counts $master }
  }
  close $file
  set start_area 0.0
  set netlist_cells 0
  dict for {name count} $counts {
    set master [[ord::get_db] findMaster [regsub {^DFF([HL])QN(x\d+)_} $name {SDF\1\2_}]]
    if {$master eq "NULL"} { set master [[ord::get_db] findMaster $name] }
    if {$master eq "NULL"} { error "netlist cell $name is not in the database's libraries" }
    set start_area [expr {$start_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr netlist_cells $count
  }
  if {$netlist_cells == 0} { error "no cells found in $netlist" }
  set start_utilization [expr {100.0 * $start_area / $core_area}]
  figure starting_utilization_pct [format %.2f $start_utilization]
  if {abs($start_utilization - 52.0) > 1.0} {
    miss [format "starting utilization %.2f%%, the plan's is 52 +-1%%" $start_utilization]
  }

  set macro_area 0.0
  foreach macro $macros {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # MACROS
  set halo [expr {2 * $dbu}]
  figure macros [llength $macros]
  if {[llength $macros] != 8} { miss "[llength $macros] macros, the plan has eight SRAMs" }
  set macro_misses 0
  foreach macro $macros {
    set name [$macro getName]
    lassign [box_of $macro] x0 y0 x1 y1
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
      miss "$name is not inside the core"
      incr macro_misses
    }
    if {[$macro getOrient] ni {R0 MY}} {
      miss "$name stands in [$macro getOrient], not R0 or MY"
      incr macro_misses
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set a [lindex $macros $first]
      set b [lindex $macros $second]
      if {[closer [box_of $a] [box_of $b] $halo]} {
        miss "[$a getName] and [$b getName] are less than 2 um apart"
        incr macro_misses
      }
    }
  }

  # Columns from west to east: macros whose spans along x overlap
  set columns {}
  set column {}
  set column_right ""
  foreach entry [lsort -integer -index 1 [lmap macro $macros { list $macro [lindex [box_of $macro] 0] }]] {
    set macro [lindex $entry 0]
    lassign [box_of $macro] x0 y0 x1 y1
    if {$column_right ne "" && $x0 >= $column_right} {
      lappend columns $column
      set column {}
    }
    lappend column $macro
    set column_right [expr {$column_right eq "" ? $x1 : max($column_right, $x1)}]
  }
  if {[llength $column]} { lappend columns $column }

  # Orientation, then north and south memory of each column
  set plan {
    {MY {symbol 0} {estimate 2}}
    {R0 {estimate 0} {symbol 2}}
    {MY {symbol 1} {estimate 3}}
    {R0 {estimate 1} {symbol 3}}
  }
  set sizes [lmap column $columns { llength $column }]
  if {$sizes ne {2 2 2 2}} {
    miss "the macros form columns of $sizes, the plan has four columns of two"
    incr macro_misses
  } else {
    foreach column $columns expected $plan number {1 2 3 4} {
      set column [lsort -command {apply {{a b} {
        expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
      }}} $column]
      foreach macro $column edge {north south} want [lrange $expected 1 2] {
        set kind [expr {[string match *256x128 [[$macro getMaster] getName]] ? "symbol" : "estimate"}]
        set quadrant [expr {[regexp {quad(\d)} [$macro getName] -> digit] ? $digit : "?"}]
        if {[list $kind $quadrant] ne $want} {
          miss "column $number $edge holds the q$quadrant $kind memory, the plan puts the q[lindex $want 1] [lindex $want 0] memory there"
          incr macro_misses
        }
        if {[$macro getOrient] ne [lindex $expected 0]} {
          miss "[$macro getName] in column $number stands in [$macro getOrient], the plan's is [lindex $expected 0]"
          incr macro_misses
        }
      }
      # Flush within one M4 pitch, since each memory is moved onto the M4 track grid.
      set slack [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
      set north_gap [expr {$core_top - [[[lindex $column 0] getBBox] yMax]}]
      set south_gap [expr {[[[lindex $column 1] getBBox] yMin] - $core_bottom}]
      if {$north_gap < 0 || $north_gap >= $slack || $south_gap < 0 || $south_gap >= $slack} {
        miss "the memories of column $number are not flush with the core's north and south edges"
        incr macro_misses
      }
    }
  }
  figure macro_misses $macro_misses

  # HALOS
  set macro_boxes [lmap macro $macros { box_of $macro }]
  set halo_cells 0
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [box_of $inst]
    foreach macro_box $macro_boxes {
      if {[closer $box $macro_box $halo]} {
        incr halo_cells
        if {$halo_cells <= 10} { puts "inside a macro halo: [$inst getName]" }
        break
      }
    }
  }
  figure halo_cells $halo_cells
  if {$halo_cells} { miss "$halo_cells standard cells lie within 2 um of a macro" }

  # PINS
  # Side from the die edge that the pin touches, order and place along it
  set band_right 0
  foreach macro $macros { set band_right [expr {max($band_right, [lindex [box_of $macro] 2])}] }
  set center_x [expr {($die_left + $die_right) / 2.0}]
  set center_y [expr {($die_bottom + $die_top) / 2.0}]
  set die_width [expr {$die_right - $die_left}]
  set pin_misses 0
  set signal_high 0
  set supply_terms {}
  set quadrant_span [dict create]
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply_terms $term
      continue
    }
    set boxes {}
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} {
      miss "port $name has no pin"
      incr pin_misses
      continue
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        miss "pin $name lies on [[$box getTechLayer] getName], above M7"
        incr signal_high
      }
    }
    set box [lindex $boxes 0]
    if {[$box xMin] <= $die_left} {
      set side west
    } elseif {[$box xMax] >= $die_right} {
      set side east
    } elseif {[$box yMax] >= $die_top} {
      set side north
    } elseif {[$box yMin] <= $die_bottom} {
      set side south
    } else {
      set side inside
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    set where ""
    if {[regexp {^fft(\d)_} $name -> quadrant]} {
      set want west
      if {[dict exists $quadrant_span $quadrant]} {
        lassign [dict get $quadrant_span $quadrant] low high
        dict set quadrant_span $quadrant [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
      } else {
        dict set quadrant_span $quadrant [list $y $y]
      }
    } elseif {[string match sum_* $name]} {
      set want east
      if {$y <= $center_y} { set where "in the south half of the east side" }
    } elseif {[string match steer_* $name]} {
      set want east
      if {$y >= $center_y} { set where "in the north half of the east side" }
    } elseif {$name in {clk rst_n}} {
      set want north
      if {abs($x - $center_x) > 0.05 * $die_width} { set where "away from the middle of the north side" }
    } elseif {[regexp {^(h[a-z]+|irq)(\[\d+\])?$} $name]} {
      set want north
      if {$x < $band_right} { set where "west of the east edge of the memory band" }
    } elseif {[regexp {^(scan_en|test_mode|scan_in|scan_out)} $name]} {
      set want south
    } else {
      miss "port $name belongs to no pin group of the plan"
      incr pin_misses
      continue
    }
    if {$side ne $want} {
      miss "pin $name is on the $side side, the plan puts it $want"
      incr pin_misses
    } elseif {$where ne ""} {
      miss "pin $name lies $where"
      incr pin_misses
    }
  }
  foreach quadrant {0 1 2} {
    set next [expr {$quadrant + 1}]
    if {![dict exists $quadrant_span $quadrant] || ![dict exists $quadrant_span $next]} {
      miss "no pins for fft$quadrant or fft$next"
      incr pin_misses
    } elseif {[lindex [dict get $quadrant_span $quadrant] 0] <= [lindex [dict get $quadrant_span $next] 1]} {
      miss "fft$quadrant pins do not all lie north of the fft$next pins"
      incr pin_misses
    }
  }
  figure pin_misses $pin_misses
  figure signal_pins_above_m7 $signal_high

  # SUPPLY PINS
  set grid 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]]} { set grid 1 }
  }
  set supply_off 0
  set supply_shapes 0
  if {![llength $supply_terms]} {
    if {$grid || $stage ne "floorplan"} {
      miss "no supply pins"
    } else {
      puts "no power grid yet, supply pins not judged"
    }
  }
  foreach term $supply_terms {
    set boxes {}
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} { miss "supply port [$term getName] has no pin" }
    foreach box $boxes {
      incr supply_shapes
      if {[[$box getTechLayer] getName] ne "M9"} {
        incr supply_off
        if {$supply_off <= 10} { puts "supply pin [$term getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  if {[llength $supply_terms] && [lsort -unique [lmap term $supply_terms { $term getSigType }]] ne {GROUND POWER}} {
    miss "the supply pins do not serve both a power and a ground net"
  }
  figure supply_pin_shapes $supply_shapes
  figure supply_pins_off_m9 $supply_off
  if {$supply_off} { miss "$supply_off supply pin shapes are not on M9" }

  # M7 RESERVE
  # A track counts as kept when a routing blockage over the die's full
  # height covers it.
  set m7 [$tech findLayer M7]
  set track_grid [$block findTrackGrid $m7]
  if {$track_grid eq "NULL" || [$m7 getDirection] ne "VERTICAL"} { error "no vertical M7 track grid" }
  set tracks [$track_grid getGridX]
  set reserve {}
  foreach obstruction [$block getObstructions] {
    lassign [box_of $obstruction] x0 y0 x1 y1
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7" && $y0 <= $die_bottom && $y1 >= $die_top} {
      lappend reserve [list $x0 $x1]
    }
  }
  set blocked_flags {}
  set blocked 0
  foreach x $tracks {
    set flag 0
    foreach column $reserve {
      if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
        set flag 1
        break
      }
    }
    lappend blocked_flags $flag
    incr blocked $flag
  }
  set window 150
  set least $blocked
  if {[llength $tracks] >= $window} {
    set sum [tcl::mathop::+ 0 {*}[lrange $blocked_flags 0 [expr {$window - 1}]]]
    set least $sum
    for {set index $window} {$index < [llength $tracks]} {incr index} {
      incr sum [expr {[lindex $blocked_flags $index] - [lindex $blocked_flags [expr {$index - $window}]]}]
      set least [expr {min($least, $sum)}]
    }
  }
  figure m7_tracks [llength $tracks]
  figure m7_tracks_kept $blocked
  figure m7_kept_pct [format %.2f [expr {100.0 * $blocked / max(1, [llength $tracks])}]]
  figure m7_least_kept_in_150_tracks $least
  if {3 * $blocked < [llength $tracks]} { miss "$blocked of [llength $tracks] M7 tracks are kept, less than a third" }
  if {3 * $least < $window} { miss "some 150 consecutive M7 tracks hold only $least kept tracks, so the reserve is not evenly spread" }

  # Supply shapes on M7, via pads included, and on a routed database every
  # signal wire and via on M7, must stay out of the reserve.
  proc in_reserve {box} {
    global reserve
    foreach column $reserve {
      if {[lindex $box 2] > [lindex $column 0] && [lindex $box 0] < [lindex $column 1]} { return 1 }
    }
    return 0
  }
  set supply_in 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {"M7" ni [lmap shape [$via getBoxes] { [$shape getTechLayer] getName }]} continue
        } elseif {[[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[in_reserve [corners $box]]} { incr supply_in }
      }
    }
  }
  figure m7_supply_shapes_in_reserve $supply_in
  if {$supply_in} { miss "$supply_in supply shapes on M7 lie in the reserve" }

  if {$routed} {
    set signal_in 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set geometry [$shape cget -shape]
          if {[$geometry isVia]} {
            set via [expr {[$geometry getTechVia] ne "NULL" ? [$geometry getTechVia] : [$geometry getVia]}]
            if {"M7" ni [lmap box [$via getBoxes] { [$box getTechLayer] getName }]} continue
          } elseif {[[$geometry getTechLayer] getName] ne "M7"} {
            continue
          }
          if {[in_reserve [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]} {
            incr signal_in
            if {$signal_in <= 10} { puts "signal wire in the M7 reserve: [$net getName]" }
          }
        }
      }
    }
    figure m7_signal_shapes_in_reserve $signal_in
    if {$signal_in} { miss "$signal_in signal wire shapes on M7 lie in the reserve" }
  }

  # SCAN
  set scan_flops {}
  set plain_flops 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x\d+_} $master]} {
      lappend scan_flops $inst
    } elseif {[regexp {^DFF[HL]QNx[123]_} $master]} {
      incr plain_flops
    }
  }
  figure scan_flops [llength $scan_flops]
  figure flops_not_scan_replaced $plain_flops

  # Chain i runs from scan_in[i] to scan_out[i] through scan inputs only.
  set chain_lengths {}
  set on_chain [dict create]
  set crossings 0
  set started 0
  set complete 0
  for {set chain 0} {$chain < 9} {incr chain} {
    set domain [expr {$chain < 8 ? "clk" : "hclk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "no scan_in\[$chain\] port or net"
      lappend chain_lengths 0
      continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0 1]
        if {[dict exists $on_chain $flop]} {
          miss "chain $chain meets [$flop getName] a second time"
          break
        }
        dict set on_chain $flop $chain
        incr length
        set source [clock_source [$flop findITerm CLK]]
        if {$source ne $domain} {
          incr crossings
          if {$crossings <= 10} { puts "chain $chain ($domain) holds [$flop getName], clocked from '$source'" }
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          miss "chain $chain stops at [$flop getName], whose QN is open"
          break
        }
        continue
      }
      if {$length && ![llength $flops] && [list port "scan_out\[$chain\]"] in $ports} {
        incr complete
        break
      }
      if {$length || [llength $flops]} {
        miss "chain $chain breaks after $length flops (scan loads: [llength $flops] flops, ports [lmap item $ports { lindex $item 1 }])"
      }
      break
    }
    if {$length} { incr started }
    lappend chain_lengths $length
  }

  if {!$started} {
    puts "scan chains are not stitched yet"
    figure scan_chains 0
    if {$stitched} { miss "no scan chain is stitched" }
  } else {
    set compute [lrange $chain_lengths 0 7]
    figure scan_chains $complete
    figure scan_chain_shortest_clk [tcl::mathfunc::min {*}$compute]
    figure scan_chain_longest_clk [tcl::mathfunc::max {*}$compute]
    figure scan_chain_hclk [lindex $chain_lengths 8]
    figure scan_flops_off_chains [expr {[llength $scan_flops] - [dict size $on_chain]}]
    figure scan_domain_crossings $crossings
    puts "scan chain lengths $chain_lengths"
    if {$complete != 9} { miss "$complete of 9 chains run from scan_in to scan_out" }
    if {[tcl::mathfunc::max {*}$compute] - [tcl::mathfunc::min {*}$compute] > 1} {
      miss "clk chains of $compute flops are not balanced to within one"
    }
    if {[llength $scan_flops] != [dict size $on_chain]} {
      miss "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops lie on no chain"
    }
    if {$crossings} { miss "$crossings flops sit on a chain of the other clock domain" }
    if {$plain_flops} { miss "$plain_flops flops with a scan twin are not scan flops" }
  }

  file mkdir [file dirname $output]
  set file [open $output w]
  foreach {name value} $figures {
    puts $file "FIGURE $name $value"
    puts "FIGURE $name $value"
  }
  close $file
} message]} {
  puts "floorplan: $message"
  puts "CHECK floorplan FAIL"
  exit 1
}

puts "CHECK floorplan [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
