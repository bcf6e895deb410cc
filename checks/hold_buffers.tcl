#!/bin/sh
# Usage: checks/hold_buffers.tcl DATABASE.odb [OUTPUT] \
CHECK_ARGS="$*" timeout 3600 openroad -exit -no_init -no_splash -threads 1 "$0"; status=$?; [ $status -gt 1 ] && echo "hold_buffers: openroad stopped with status $status" && echo "CHECK hold_buffers FAIL"; exit $status

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
lassign $arguments design output
if {$output eq ""} { set output build/calpe_mpt/checks/hold_buffers.txt }

set scan_limit 800
set total_limit 3500

# A hold buffer is a cell that repair_timing -hold inserted: it names them
# hold1, hold2 and so on, and picks them from the kit's buffers and delay
# cells (BUFx2 or HB1xp67 to HB4xp67, swapped to another Vt or size by later
# repair at times). A cell with such a name and another master is reported
# but not counted.
set hold_name {^hold[0-9]+$}
set buffer_master {^(BUFx[0-9]+[a-z]*|HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$}

# Flops, latches and clock gates end the trace. ASAP7's scan flops take the
# scan input on SI.
set sequential_master {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)}

# Each buffer counts once, for the endpoints that its output reaches through
# further hold buffers and logic. Where these fall in more than one class,
# it counts in the first of this order.
set classes {scan_input sram_input port other_data}

proc endpoint_classes {inst} {
  global sequential_master
  set found {}
  set seen [dict create $inst 1]
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach output [$driver getITerms] {
      if {[$output getIoType] ne "OUTPUT"} continue
      set net [$output getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getBTerms]]} { dict set found port 1 }
      foreach input [$net getITerms] {
        if {[$input getIoType] ne "INPUT"} continue
        set sink [$input getInst]
        set master [$sink getMaster]
        if {[$master isBlock]} {
          dict set found sram_input 1
        } elseif {[regexp $sequential_master [$master getName]]} {
          dict set found [expr {[[$input getMTerm] getName] eq "SI" ? "scan_input" : "other_data"}] 1
        } elseif {![dict exists $seen $sink]} {
          dict set seen $sink 1
          lappend pending $sink
        }
      }
    }
  }
  return [dict keys $found]
}

if {[catch {
  if {$design eq "" || ![file readable $design]} { error "no database '$design'" }
  if {[file extension $design] ne ".odb"} { error "'$design' is not an OpenDB database" }
  read_db $design
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $design" }

  # COUNTS
  set counts [dict create]
  foreach class $classes { dict set counts $class 0 }
  set total 0
  set mixed 0
  set unread 0
  set other_masters 0
  foreach inst [$block getInsts] {
    if {![regexp $hold_name [$inst getName]]} continue
    if {![regexp $buffer_master [[$inst getMaster] getName]]} {
      incr other_masters
      continue
    }
    incr total
    set reached [endpoint_classes $inst]
    if {[llength $reached] == 0} {
      incr unread
      continue
    }
    if {[llength $reached] > 1} { incr mixed }
    foreach class $classes {
      if {$class in $reached} {
        dict incr counts $class
        break
      }
    }
  }

  # FIGURES
  set figures [list hold_buffers $total]
  foreach class $classes { lappend figures $class [dict get $counts $class] }
  lappend figures more_than_one_class $mixed reaching_no_endpoint $unread named_hold_not_buffer $other_masters \
    scan_input_limit $scan_limit total_limit $total_limit
  file mkdir [file dirname $output]
  set file [open $output w]
  foreach {name value} $figures {
    puts $file "FIGURE $name $value"
    puts "FIGURE $name $value"
  }
  close $file
  if {$unread} { error "$unread hold buffers reach no endpoint" }
} message]} {
  puts "hold_buffers: $message"
  puts "CHECK hold_buffers FAIL"
  exit 1
}

set misses {}
if {[dict get $counts scan_input] > $scan_limit} {
  lappend misses "[dict get $counts scan_input] hold buffers end on scan inputs, above $scan_limit"
}
if {$total > $total_limit} {
  lappend misses "$total hold buffers in all, above $total_limit"
}
if {[llength $misses]} {
  foreach miss $misses { puts $miss }
  puts "CHECK hold_buffers FAIL"
  exit 1
}
puts "CHECK hold_buffers PASS"
