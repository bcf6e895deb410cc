#!/bin/sh
# Usage: checks/lef_abstract.tcl LEF DATABASE [OUTPUT] \
CHECK_ARGS="$*" timeout 1800 openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; [ $status -gt 1 ] && echo "lef_abstract: openroad stopped with status $status" && echo "CHECK lef_abstract FAIL"; exit $status

# ARGUMENTS
# The database gives the kept M7 tracks and the pins as the floorplan
# placed them.
lassign [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}] lef database output
if {$output eq ""} { set output build/calpe_mpt/checks/lef_abstract.txt }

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

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

# Edge that the plan gives a signal pin
proc wanted_edge {name} {
  if {[regexp {^fft\d_} $name]} { return west }
  if {[regexp {^(sum|steer)_} $name]} { return east }
  if {$name in {clk rst_n} || [regexp {^(h[a-z]+|irq)(\[\d+\])?$} $name]} { return north }
  if {[regexp {^(scan_en|test_mode|scan_in|scan_out)} $name]} { return south }
  return ""
}

if {[catch {
  foreach file [list $lef $database] {
    if {$file eq "" || ![file readable $file]} { error "can't read '$file'" }
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  read_lef -library $lef
  set master [[ord::get_db] findMaster [$block getName]]
  if {$master eq "NULL"} { error "$lef has no macro [$block getName]" }

  # OUTLINE
  set width [$master getWidth]
  set height [$master getHeight]
  set die [$block getDieArea]
  if {$width != [$die dx] || $height != [$die dy]} {
    miss "the macro is [um $width] x [um $height] um, the die [um [$die dx]] x [um [$die dy]] um"
  }

  # KEPT M7 TRACKS
  # A track is kept where a routing blockage over the die's full height
  # covers it.
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} { error "no single M7 track pattern in the database" }
  lassign [$grid getGridPatternX 0] origin count step
  set reserve {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend reserve [list [$box xMin] [$box xMax]]
    }
  }
  set kept {}
  set kept_count 0
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$origin + $index * $step}]
    set flag 0
    foreach column $reserve {
      if {$x > [lindex $column 0] && $x < [lindex $column 1]} { set flag 1 }
    }
    lappend kept $flag
    incr kept_count $flag
  }
  if {!$kept_count} { error "the database keeps no M7 track" }

  # M7 shapes of the abstract, obstructions and pins alike. A shape closes
  # a track when it comes closer than the layer's spacing to a wire of
  # minimum width on it.
  set shapes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m7} { lappend shapes [list OBS [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m7} { lappend shapes [list "PIN [$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set closed [dict create]
  foreach shape $shapes {
    lassign $shape source x0 y0 x1 y1
    set first [expr {max(0, int(ceil(double($x0 - $reach - $origin) / $step)))}]
    set last [expr {min($count - 1, int(floor(double($x1 + $reach - $origin) / $step)))}]
    for {set index $first} {$index <= $last} {incr index} {
      set x [expr {$origin + $index * $step}]
      if {![lindex $kept $index] || $x0 >= $x + $reach || $x1 <= $x - $reach} continue
      if {![dict exists $closed $index]} {
        dict set closed $index 1
        if {[dict size $closed] <= 10} {
          puts "kept M7 track at x = [um $x] um closed by $source [box_text [list $x0 $y0 $x1 $y1]]"
        }
      }
    }
  }
  figure m7_tracks $count
  figure m7_tracks_kept $kept_count
  figure m7_abstract_shapes [llength $shapes]
  figure m7_kept_tracks_closed [dict size $closed]
  if {[dict size $closed]} { miss "[dict size $closed] of $kept_count kept M7 tracks are obstructed in the abstract" }

  # PINS
  # Every port of the database, with the same shapes, and every signal pin
  # on the edge of its group.
  set ports [dict create]
  foreach term [$block getBTerms] {
    set boxes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$term getName] [list [$term getSigType] [lsort $boxes]]
  }

  set signal_pins 0
  set off_edge 0
  set power 0
  set ground 0
  set supply_off_m9 0
  set supply_boxes {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes [lsort $boxes]
    if {![dict exists $ports $name]} {
      miss "pin $name is not a port of the database"
      continue
    }
    lassign [dict get $ports $name] port_type port_boxes
    dict unset ports $name
    if {![llength $boxes]} {
      miss "pin $name has no shape"
      continue
    }
    if {$boxes ne $port_boxes} { miss "pin $name does not have the shapes of the database's port" }

    if {$port_type in {POWER GROUND}} {
      if {$type ne $port_type} { miss "supply pin $name is USE $type, the database's net is $port_type" }
      if {$type eq "POWER"} { incr power }
      if {$type eq "GROUND"} { incr ground }
      foreach box $boxes {
        if {[lindex $box 0] ne "M9"} {
          incr supply_off_m9
          puts "supply pin $name has a shape on [lindex $box 0]"
        }
        lappend supply_boxes [concat $name $box]
      }
      continue
    }

    incr signal_pins
    if {$type in {POWER GROUND}} { miss "signal pin $name is USE $type" }
    set want [wanted_edge $name]
    if {$want eq ""} {
      miss "pin $name belongs to no pin group of the plan"
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$x0 <= 0} {
        set side west
      } elseif {$x1 >= $width} {
        set side east
      } elseif {$y1 >= $height} {
        set side north
      } elseif {$y0 <= 0} {
        set side south
      } else {
        set side inside
      }
      if {$side ne $want} {
        incr off_edge
        miss "pin $name lies [expr {$side eq "inside" ? "inside the block" : "on the $side edge"}], the plan puts it on the $want edge"
        break
      }
    }
  }
  foreach name [dict keys $ports] { miss "port $name of the database has no pin in the abstract" }
  figure signal_pins $signal_pins
  figure signal_pins_off_edge $off_edge

  # SUPPLY PINS
  # VDD and VSS on M9 as power and ground, clear of obstructions on their
  # own layer so that the SoC's grid can land on them.
  if {!$power || !$ground} { miss "the abstract has $power power and $ground ground pins, one of each is needed" }
  if {$supply_off_m9} { miss "$supply_off_m9 supply pin shapes are not on M9" }
  set covered 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    foreach supply $supply_boxes {
      lassign $supply name supply_layer x0 y0 x1 y1
      if {$layer eq $supply_layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr covered
        if {$covered <= 10} { puts "supply pin $name [box_text [list $x0 $y0 $x1 $y1]] lies under an obstruction on $layer" }
      }
    }
  }
  figure supply_pin_shapes [llength $supply_boxes]
  figure supply_pin_shapes_off_m9 $supply_off_m9
  figure supply_pin_shapes_obstructed $covered
  if {$covered} { miss "$covered supply pin shapes lie under an obstruction on their own layer" }

  file mkdir [file dirname $output]
  set file [open $output w]
  foreach {name value} $figures {
    puts $file "FIGURE $name $value"
    puts "FIGURE $name $value"
  }
  close $file
} message]} {
  puts "lef_abstract: $message"
  puts "CHECK lef_abstract FAIL"
  exit 1
}

puts "CHECK lef_abstract [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
