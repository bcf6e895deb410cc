set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUP
# Cell kind, master and count of one group, all RVT. The flops are scan
# flops with D tied, so that a metal change that uses one keeps full scan.
set spare_kinds {
  sdfh  SDFHx1_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi22 AOI22xp5_ASAP7_75t_R 1
  oai22 OAI22xp5_ASAP7_75t_R 1
  ao21  AO21x1_ASAP7_75t_R   1
  oa21  OA21x2_ASAP7_75t_R   1
  xor2  XOR2xp5_ASAP7_75t_R  1
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx4_ASAP7_75t_R    1
  tiehi TIEHIx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R  1
}
set spare_pitch 30.0

# A group stands in two rows of about equal width, so that it fits the
# west strip.
set total_width 0
foreach {kind master count} $spare_kinds {
  incr total_width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
}
set group_cells {}
set row_width {0 0}
foreach {kind master_name count} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    set row [expr {2 * [lindex $row_width 0] < $total_width ? 0 : 1}]
    lappend group_cells [list $kind $index $master $row [lindex $row_width $row]]
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
  }
}
set group_width [expr {max([lindex $row_width 0], [lindex $row_width 1]) / double($dbu)}]

# MEMORY COLUMNS
# SRAMs that share an x range form one column of the band.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set found -1
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] cx0 cx1
    if {$x0 < $cx1 && $x1 > $cx0} { set found $index }
  }
  if {$found < 0} {
    lappend columns [list $x0 $x1 [list [list $y0 $y1]]]
  } else {
    lassign [lindex $columns $found] cx0 cx1 spans
    lappend spans [list $y0 $y1]
    lset columns $found [list [expr {min($cx0, $x0)}] [expr {max($cx1, $x1)}] $spans]
  }
}
set columns [lsort -real -index 0 $columns]
if {[llength $columns] == 0} { error "spares: no SRAM columns found" }

# REGIONS
# Zones in x: the west strip, the space between neighbouring columns, each
# column (its rows lie in the gap between its SRAMs) and the logic east of
# the band. A zone's region is the box of the row pieces inside it, so the
# halos that cut the rows set its edges.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set zones [list [list west $core_x0 [lindex $columns 0 0]]]
set channel 0
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] x0 x1
  lappend zones [list gap[expr {$index + 1}] $x0 $x1]
  set next [expr {$index + 1 < [llength $columns] ? [lindex $columns [expr {$index + 1}] 0] : $core_x1}]
  if {$index + 1 == [llength $columns]} {
    lappend zones [list east $x1 $next]
  } elseif {$next - $x1 > $group_width} {
    lappend zones [list ch[incr channel] $x1 $next]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $row]
}

set regions {}
foreach zone $zones {
  lassign $zone name zone_x0 zone_x1
  set pieces {}
  foreach row $rows {
    lassign $row x0 x1 y0 y1
    set x0 [expr {max($x0, $zone_x0)}]
    set x1 [expr {min($x1, $zone_x1)}]
    if {$x1 - $x0 >= $group_width} { lappend pieces [list $x0 $x1 $y0 $y1 [lindex $row 4]] }
  }
  if {![llength $pieces]} continue
  set box_x0 [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
  set box_x1 [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
  set box_y0 [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 2 }]]
  set box_y1 [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 3 }]]
  lappend regions [list $name $box_x0 $box_y0 $box_x1 $box_y1 $pieces]
}

# GROUP PLACES
# One group for every 30 um of a region's height, and east of the band for
# every 30 um of its width too, at the middle of its tile. A group goes on
# the row piece nearest that point which holds it, and detailed placement
# legalizes it with the rest.
set groups {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 pieces
  set rows_of_groups [expr {max(1, int(floor(($y1 - $y0) / $spare_pitch)))}]
  set columns_of_groups [expr {$name eq "east" ? max(1, int(floor(($x1 - $x0) / $spare_pitch))) : 1}]
  for {set row_index 0} {$row_index < $rows_of_groups} {incr row_index} {
    for {set column_index 0} {$column_index < $columns_of_groups} {incr column_index} {
      set x [expr {$x0 + ($column_index + 0.5) * ($x1 - $x0) / $columns_of_groups}]
      set y [expr {$y0 + ($row_index + 0.5) * ($y1 - $y0) / $rows_of_groups}]
      set best {}
      set best_distance 1e9
      foreach piece $pieces {
        lassign $piece piece_x0 piece_x1 piece_y0 piece_y1
        set start [expr {min(max($x - $group_width / 2.0, $piece_x0), $piece_x1 - $group_width)}]
        set distance [expr {abs($start + $group_width / 2.0 - $x) + abs(($piece_y0 + $piece_y1) / 2.0 - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $start $piece_y0]
        }
      }
      set place [expr {$columns_of_groups > 1 ? "r${row_index}c${column_index}" : "r$row_index"}]
      lappend groups [list spare_${name}_$place {*}$best]
    }
  }
}

# CELLS AND TIES
# Each logic input takes the group's low tie on its first pin and the high
# tie on the others, which shares the loads between the two ties. Outputs
# stay open. Logic cells and ties are dont_touch so that no repair or sweep
# takes them out. The flops stay free, because the tree builder stops at a
# dont_touch sink.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $report_dir/spares.txt w]
puts $report [format "%-24s %10s %10s" group "x um" "y um"]
set spare_cells {}
set area 0.0
foreach group $groups {
  lassign $group prefix x y
  set tie_low [odb::dbNet_create $block ${prefix}_low]
  set tie_high [odb::dbNet_create $block ${prefix}_high]
  set x_dbu [expr {int(ceil($x * $dbu / $site_width)) * $site_width}]
  set y_dbu [expr {round($y * $dbu)}]
  foreach cell $group_cells {
    lassign $cell kind index master row offset
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    $inst setLocation [expr {$x_dbu + $offset}] [expr {$y_dbu + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    switch $kind {
      tiehi { [$inst findITerm H] connect $tie_high }
      tielo { [$inst findITerm L] connect $tie_low }
      sdfh {
        [$inst findITerm D] connect $tie_low
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock
      }
      default {
        set inputs [lsort [lmap mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
          $mterm getName
        }]]
        foreach pin $inputs {
          [$inst findITerm $pin] connect [expr {$pin eq [lindex $inputs 0] ? $tie_low : $tie_high}]
        }
      }
    }
  }
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
  puts $report [format "%-24s %10.3f %10.3f" $prefix [expr {$x_dbu / double($dbu)}] $y]
}

# REVISION CELLS
# Global placement put each bit's driving tie beside its loads and left its
# unloaded twin wherever it fell: the twin goes next to the driver.
set revision 0
set kept {}
foreach inst $spare_cells {
  if {![string match *_sdfh_* [$inst getName]]} { lappend kept $inst }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach side {u_high u_low} {
    set inst [$block findInst [format {u_regs.u_revision.g_bit\[%d\].%s} $bit $side]]
    if {$inst eq "NULL"} { error "spares: no revision cell u_regs.u_revision.g_bit\[$bit\].$side" }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
    lappend pair $inst $loads
  }
  lassign $pair high high_loads low low_loads
  if {($high_loads > 0) == ($low_loads > 0)} { error "spares: revision bit $bit has loads on both or neither tie cell" }
  set driver [expr {$high_loads > 0 ? $high : $low}]
  set twin [expr {$high_loads > 0 ? $low : $high}]
  if {$high_loads > 0} { set revision [expr {$revision | (1 << $bit)}] }
  lassign [$driver getLocation] driver_x driver_y
  $twin setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
  $twin setPlacementStatus PLACED
  lappend kept $driver $twin
}

# A dont_touch cell gets no supply from global_connect, so the supplies go
# first.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts $report ""
puts $report [format "groups %d, cells %d, area %.1f um2, revision cells 16 encoding 0x%02X" \
  [llength $groups] [llength $spare_cells] $area $revision]
close $report
puts [format "spares: %d groups, %d cells, %.1f um2, revision 0x%02X" [llength $groups] [llength $spare_cells] $area $revision]
