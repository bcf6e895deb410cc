# Hand-off views of the final block, one corner a session: with several
# corners loaded, a timing model takes the slow clock-to-output at the fast
# corner too.
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_db $build_dir/final.odb
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }

# The model counts from the block's pins, so the SDC's port drivers, which
# would add their own delay into every arc, are left out of its copy.
set source [open $func_sdc]
set copy [open $build_dir/views_$corner.sdc w]
foreach line [split [read -nonewline $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $build_dir/views_$corner.sdc
set_propagated_clock [all_clocks]

# Both corners read the SPEF that the final stage extracts with the kit's
# rcx_patterns.rules, its only RC corner, so the fast model differs from
# the slow one by its cells only. The SPEF view is a copy of the same file.
read_spef $build_dir/final.spef

# TIMING MODEL
# write_timing_model sets the SDC's derates aside, so the models carry
# neither the 5% OCV nor the SRAMs' 10%. The SoC applies its own derates.
file mkdir $build_dir/views
write_timing_model -library_name calpe_mpt_$corner -cell_name calpe_mpt $build_dir/views/calpe_mpt_$corner.lib

# ARC ORDER
# The model lists a pin's arcs in the order the timer holds them, which
# changed between two builds of one design (the setup arcs of rst_n to hclk
# and to clk came out either way round). Each pin's arcs are sorted by
# their text, so related pin first, to give a rebuild the same file.
proc sort_arcs {file} {
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set sorted {}
  set arcs {}
  set arc {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
      set arc [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend arc $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} { lappend arcs [join $arc \n] }
      continue
    }
    lappend sorted {*}[lsort $arcs] $line
    set arcs {}
  }
  if {$depth != 0 || [llength $arcs]} { error "unbalanced timing group in $file" }
  set handle [open $file w]
  puts $handle [join $sorted \n]
  close $handle
}
sort_arcs $build_dir/views/calpe_mpt_$corner.lib
report_clock_latency -include_internal_latency -digits 1 > $report_dir/views_${corner}_latency.txt

# The other views have no corner and are written in the slow session.
if {$corner ne "slow"} { exit }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }
set width [$die xMax]
set height [$die yMax]
set m7 [$tech findLayer M7]

# ABSTRACT
# write_abstract_lef writes the floorplan's M7 routing blockages as
# obstructions, which closes the tracks kept for the SoC's routes, so the
# abstract is written from the database here. M1 to M6 and M8 are
# obstructed over the whole block, M7 only where the block has metal, and
# M9 everywhere but the supply pins.
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc rect {box} {
  return "RECT [join [lmap value $box { microns $value }]] ;"
}

# Only the via's own M7 shapes count, placed where the via stands.
set m7_boxes {}
proc add_via_pads {via placed_x placed_y} {
  global m7 m7_boxes
  set origin [$via getBBox]
  set dx [expr {$placed_x - [$origin xMin]}]
  set dy [expr {$placed_y - [$origin yMin]}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m7} continue
    lappend m7_boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
}

# M7 signal wires
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set patches 0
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
        add_via_pads $via [$geometry xMin] [$geometry yMin]
      } elseif {[$geometry getTechLayer] eq $m7} {
        lappend m7_boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $m7} { incr patches }
  }
}

# M7 router patches
# The path iterator skips the router's patches, and the wire decoder gives
# their offsets only through pointers, so they are read from the final DEF,
# where each is a RECT relative to the point written before it. Their count
# must match the decoder's.
set def [open $build_dir/final.def]
set scale 1.0
set in_nets 0
set found 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
  }
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {!$in_nets} continue
  if {[regexp {^END NETS} $line]} break
  if {[regexp {M7 \( (-?\d+) (-?\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x y x1 y1 x2 y2]} {
    lappend m7_boxes [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
      expr {round($value * $scale)}
    }]
    incr found
  }
}
close $def
if {$found != $patches} {
  error "the final DEF gives $found router patches on M7 where the database has $patches"
}
puts "views: $patches router patches on M7"

# M7 supply shapes, via pads of the grid's stacks included
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        add_via_pads $via [$box xMin] [$box yMin]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Cells and SRAMs end below M7. A master with shapes on M7 or above
# would need its own obstructions here.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= 7} {
      error "[$master getName] has shapes on [$layer getName]"
    }
  }
}

# Shapes of one track that touch or overlap become one rectangle.
set columns {}
set merged {}
foreach box [lsort -integer -index 1 $m7_boxes] {
  dict lappend columns "[lindex $box 0] [lindex $box 2]" $box
}
dict for {span boxes} $columns {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box [lrange $boxes 1 end] {
    if {[lindex $box 1] <= $y1} {
      set y1 [expr {max($y1, [lindex $box 3])}]
    } else {
      lappend merged [list $x0 $y0 $x1 $y1]
      set y0 [lindex $box 1]
      set y1 [lindex $box 3]
    }
  }
  lappend merged [list $x0 $y0 $x1 $y1]
}
set merged [lsort -integer -index 0 [lsort -integer -index 1 $merged]]

# M9 outside the supply pins, one slice at a time from west to east
set straps {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} { error "supply pin [$term getName] has a shape on [[$box getTechLayer] getName]" }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set m9_open {}
set x 0
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap x0 y0 x1 y1
  if {$x0 < $x} { error "supply pins overlap in x at [microns $x0] um" }
  if {$x0 > $x} { lappend m9_open [list $x 0 $x0 $height] }
  if {$y0 > 0} { lappend m9_open [list $x0 0 $x1 $y0] }
  if {$y1 < $height} { lappend m9_open [list $x0 $y1 $x1 $height] }
  set x $x1
}
if {$x < $width} { lappend m9_open [list $x 0 $width $height] }

# LEF
set lef [open $build_dir/views/calpe_mpt.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"

# The sources of the SDC's clocks are given as clock pins.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[lsort $clock_ports] ne {clk hclk}} { error "clock ports are $clock_ports, not clk and hclk" }

set names [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]]
foreach name $names {
  set term [$block findBTerm $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  set use [$term getSigType]
  if {$use ni {POWER GROUND CLOCK}} { set use SIGNAL }
  if {$name in $clock_ports} { set use CLOCK }
  puts $lef "    USE $use ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    set layer ""
    foreach box [lsort -index 0 [lsort -integer -index 1 [lmap box [$pin getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]] {
      if {[lindex $box 0] ne $layer} {
        set layer [lindex $box 0]
        puts $lef "      LAYER $layer ;"
      }
      puts $lef "        [rect [lrange $box 1 end]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect [list 0 0 $width $height]]"
}
puts $lef "    LAYER M7 ;"
foreach box $merged { puts $lef "      [rect $box]" }
puts $lef "    LAYER M8 ;"
puts $lef "      [rect [list 0 0 $width $height]]"
puts $lef "    LAYER M9 ;"
foreach box $m9_open { puts $lef "      [rect $box]" }
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
puts "abstract: [llength $names] pins, [llength $m7_boxes] M7 shapes in [llength $merged] obstructions, [llength $m9_open] on M9"

# NETLISTS, PARASITICS, CONSTRAINTS AND LAYOUT
# The netlists are those that the final stage wrote from the same
# database, before extraction.
file copy -force $build_dir/final.v $build_dir/views/calpe_mpt.v
file copy -force $build_dir/final_pg.v $build_dir/views/calpe_mpt_pg.v
file copy -force $build_dir/final.spef $build_dir/views/calpe_mpt.spef
file copy -force $func_sdc $build_dir/views/calpe_mpt_func.sdc
file copy -force $shift_sdc $build_dir/views/calpe_mpt_shift.sdc
file copy -force $build_dir/final.gds $build_dir/views/calpe_mpt.gds
