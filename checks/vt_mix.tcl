#!/bin/sh
# Usage: checks/vt_mix.tcl NETLIST.v|DATABASE.odb [OUTPUT] \
CHECK_ARGS="$*" timeout 3600 openroad -exit -no_init -no_splash -threads 1 "$0"; status=$?; [ $status -gt 1 ] && echo "vt_mix: openroad stopped with status $status" && echo "CHECK vt_mix FAIL"; exit $status

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
lassign $arguments design output
if {$output eq ""} { set output build/calpe_mpt/checks/vt_mix.txt }

# Taps, fillers and decaps are physical only and are left out of the mix.
set physical {^(TAPCELL|FILLER|DECAP)}
set limit_pct 35.0

if {[catch {
  if {$design eq "" || ![file readable $design]} { error "no netlist or database '$design'" }
  set masters [dict create]
  set skipped 0

  # CELL COUNTS
  if {[file extension $design] eq ".odb"} {
    read_db $design
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr skipped
        continue
      }
      dict incr masters [$master getName]
    }
  } else {
    set file [open $design]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} { dict incr masters $master }
    }
    close $file
  }

  set counts [dict create L 0 R 0 SL 0]
  dict for {master count} $masters {
    if {[regexp $physical $master]} {
      incr skipped $count
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour $count
    } else {
      error "cell $master has no Vt flavour"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} { error "no standard cells in $design" }

  # FIGURES
  set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
  set figures [list cells $total lvt_cells [dict get $counts L] rvt_cells [dict get $counts R] \
    slvt_cells [dict get $counts SL] slvt_pct [format %.2f $slvt_pct] \
    lvt_pct [format %.2f [expr {100.0 * [dict get $counts L] / $total}]] \
    rvt_pct [format %.2f [expr {100.0 * [dict get $counts R] / $total}]] physical_cells_left_out $skipped]
  file mkdir [file dirname $output]
  set file [open $output w]
  foreach {name value} $figures {
    puts $file "FIGURE $name $value"
    puts "FIGURE $name $value"
  }
  close $file
} message]} {
  puts "vt_mix: $message"
  puts "CHECK vt_mix FAIL"
  exit 1
}

if {$slvt_pct > $limit_pct} {
  puts [format "SLVT cells are %.2f%% of the standard cells, above the specification's %.0f%%" $slvt_pct $limit_pct]
  puts "CHECK vt_mix FAIL"
  exit 1
}
puts "CHECK vt_mix PASS"
