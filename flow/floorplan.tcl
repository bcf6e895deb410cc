source flow/setup.tcl
read_views
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL COUNT
# Flops are counted at the area of their scan twins, since the outline is
# fixed for the scan-replaced netlist.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc twin_of {name} {
  global scan_twin
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> base flavour]} { return "" }
  if {![dict exists $scan_twin $base]} { return "" }
  return [dict get $scan_twin $base]_$flavour
}
set counts [dict create logic 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 ties 0 macros 0]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [twin_of $name]
  if {$twin ne ""} {
    dict incr counts flops
    dict incr counts scan_flops
    set area [master_area [[ord::get_db] findMaster $twin]]
  } elseif {[$master isSequential] && [string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  } elseif {[string match TIE* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  set scan_area [expr {$scan_area + $area}]
}

set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-28s %10s" "cells" [expr {[llength [$block getInsts]] - [dict get $counts macros]}]]
dict for {key value} $counts { puts $report [format "%-28s %10d" $key $value] }
puts $report [format "%-28s %10.1f" "cell area um2" $cell_area]
puts $report [format "%-28s %10.1f" "scan-replaced area um2" $scan_area]
puts $report [format "%-28s %10.1f" "macro area um2" $macro_area]
close $report

# OUTLINE
# The die and core stay at release 1.1's figures, which came from that
# netlist's scan-replaced area at 52% and a 1.6 aspect. The SoC has placed
# two copies of that abstract, so a new netlist must not move the outline or
# its pins, and the starting utilization is whatever the netlist gives.
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_width 229.446
set core_height 143.910
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MEMORY BAND
# Four columns in the west. Each pair faces a logic channel with its pins:
# MY puts the pins of a column on its east side, R0 on its west side.
set halo 2.0
set strip 8.1                              ;# FFT port registers west of the band
set channel 24.0
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

proc find_ram {master quadrant} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "quad$quadrant\[^0-9\]" [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no $master found for quadrant $quadrant"
}

set symbol fakeram_256x128
set estimate fakeram_256x64
# The SRAM pins stand one M4 pitch apart, so each must sit on an M4 track
# or its neighbours block its escape. A macro's origin is therefore moved
# off the core edge onto the track grid, by less than one pitch.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}
proc on_track {master y edge} {
  global m4_first m4_pitch dbu
  set offset [pin_offset [[ord::get_db] findMaster $master]]
  set y_dbu [expr {round($y * $dbu)}]
  set steps [expr {double($y_dbu + $offset - $m4_first) / $m4_pitch}]
  set steps [expr {$edge eq "north" ? floor($steps) : ceil($steps)}]
  return [expr {($m4_first - $offset + $steps * $m4_pitch) / double($dbu)}]
}

set symbol_height [expr {[[[ord::get_db] findMaster $symbol] getHeight] / double($dbu)}]
set estimate_height [expr {[[[ord::get_db] findMaster $estimate] getHeight] / double($dbu)}]
set ram_width [expr {[[[ord::get_db] findMaster $symbol] getWidth] / double($dbu)}]

# Each column: orientation, then {master quadrant edge} from north to south.
# When the core is too low for a symbol and an estimate RAM in one column,
# the estimate RAMs of a channel stack in a column of their own between that
# channel's symbol columns and share the east part of the channel.
if {$core_height >= $symbol_height + $halo + $estimate_height} {
  set arrangement columns
  set columns [list \
    [list MY $channel [list $symbol 0 north] [list $estimate 2 south]] \
    [list R0 $halo    [list $estimate 0 north] [list $symbol 2 south]] \
    [list MY $channel [list $symbol 1 north] [list $estimate 3 south]] \
    [list R0 $halo    [list $estimate 1 north] [list $symbol 3 south]]]
} else {
  set arrangement stacked
  set columns [list \
    [list MY $channel [list $symbol 0 north]] \
    [list MY $channel [list $estimate 0 north] [list $estimate 2 south]] \
    [list R0 $halo    [list $symbol 2 south]] \
    [list MY $channel [list $symbol 1 north]] \
    [list MY $channel [list $estimate 1 north] [list $estimate 3 south]] \
    [list R0 $halo    [list $symbol 3 south]]]
}

set x [expr {$core_left + $strip}]
set placed {}
foreach column $columns {
  set orientation [lindex $column 0]
  set spacing [lindex $column 1]
  foreach entry [lrange $column 2 end] {
    lassign $entry master quadrant edge
    set height [expr {$master eq $symbol ? $symbol_height : $estimate_height}]
    set y [on_track $master [expr {$edge eq "north" ? $core_top - $height : $core_bottom}] $edge]
    set name [find_ram $master $quadrant]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus LOCKED
    set band_end [expr {$x + $ram_width + $halo}]
    lappend placed [list $name $master $orientation $x $y]
  }
  set x [expr {ceil(($x + $ram_width + $spacing - $core_left) / $site_width) * $site_width + $core_left}]
}

# PINS
# West: FFT streams by quadrant, q0 northmost. East: sum beam north, steering
# south. North: clk and rst_n mid-edge, AHB east of the memory band.
# South: test pins east of the memory band.
proc bus_order {pattern} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> index_a
    regexp {\[(\d+)\]$} $b -> index_b
    expr {$index_b - $index_a}
  }}} $names]
}

proc spread_pins {names edge from to} {
  global die_width die_height
  set pitch 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    incr index
  }
}

set quarter [expr {$core_height / 4.0}]
foreach quadrant {0 1 2 3} {
  set names [concat fft${quadrant}_valid fft${quadrant}_first fft${quadrant}_last [bus_order fft${quadrant}_data*]]
  set top [expr {$core_top - $quadrant * $quarter}]
  spread_pins $names west [expr {$top - $quarter}] $top
}

set middle [expr {$core_bottom + $core_height / 2.0}]
spread_pins [concat sum_valid sum_first sum_last [bus_order sum_data*]] east $middle $core_top
spread_pins [concat steer_valid [bus_order steer_az*] [bus_order steer_el*]] east $core_bottom $middle

set center [expr {$die_width / 2.0}]
spread_pins {rst_n clk} north [expr {$center - 0.5}] [expr {$center + 0.5}]
set ahb [concat hclk hresetn hsel [bus_order htrans*] hwrite [bus_order hsize*] [bus_order haddr*] \
  [bus_order hwdata*] hready [bus_order hrdata*] hreadyout hresp irq]
set ahb_start [expr {max($band_end, $center + 2.0)}]
spread_pins $ahb north $ahb_start [expr {$core_left + $core_width - 1.0}]

set test [concat scan_en test_mode [lreverse [bus_order scan_in*]] [lreverse [bus_order scan_out*]]]
set test_start [expr {$band_end + 2.0}]
spread_pins $test south $test_start [expr {$test_start + 0.5 * [llength $test]}]

# TAPS AND ROWS
# Rows within the halo are cut, which also clears every gap between macros.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# M7 RESERVE
# A third of the M7 tracks is kept for the SoC's routes across the block:
# the middle third of every 150 tracks, and of the last, shorter group,
# from the die's south edge to its north edge.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set half_pitch [expr {[$m7 getPitch] / 2}]
set period 150
set blocked 0
for {set first 0} {$first < [llength $m7_tracks]} {incr first $period} {
  set count [expr {min($period, [llength $m7_tracks] - $first)}]
  set reserved [expr {($count + 2) / 3}]
  set low [expr {$first + ($count - $reserved) / 2}]
  set high [expr {$low + $reserved - 1}]
  set x_low [expr {[lindex $m7_tracks $low] - $half_pitch}]
  set x_high [expr {[lindex $m7_tracks $high] + $half_pitch}]
  odb::dbObstruction_create $block $m7 $x_low 0 $x_high [ord::microns_to_dbu $die_height]
  incr blocked $reserved
}
set tracks [llength $m7_tracks]

# REPORT
set report [open $report_dir/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $core_width $core_height $margin $margin]
puts $report [format "starting utilization %.1f%% (scan-replaced cells %.1f um2, SRAMs %.1f um2)" \
  [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}] $scan_area $macro_area]
puts $report "memory arrangement $arrangement, band ends at x = [format %.3f $band_end] um"
foreach entry $placed {
  set inst [$block findInst [lindex $entry 0]]
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [lindex $entry 0] [lindex $entry 1] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $report [format "M7 tracks reserved %d of %d (%.1f%%)" $blocked $tracks [expr {100.0 * $blocked / $tracks}]]
close $report

write_db $build_dir/2_floorplan.odb
