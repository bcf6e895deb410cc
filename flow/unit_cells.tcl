yosys -import
source flow/setup.tcl
set work_dir $build_dir/unit_cells
file mkdir $work_dir

# LIBRARIES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL
# As flow/synth.tcl, except that each instance stays a module of its own, so
# that every cell keeps the unit it belongs to. Nothing is optimized across
# a unit's ports.
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 2}]
set include_args {}
foreach dir $::env(RTL_INC) { lappend include_args -I $dir }
read_slang --keep-hierarchy {*}$include_args --top $design -G TAPS=$taps {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets

# FLOPS
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [corner_libs SS [lindex $vt_order 0]] end] {*}$dont_use_args
opt

# LOGIC
set period_ps 941
set constraints $work_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $port_buffer 0]"
puts $file "set_load 4.0"
close $file

# ABC maps for the least delay and then recovers area up to the critical
# delay of the network it is given. Unit by unit that would be each unit's
# own critical delay rather than the whole design's, which left half again as
# many cells, so every unit maps against the delay that ABC reached flat.
set flat_log [expr {[info exists ::env(FLAT_LOG)] ? $::env(FLAT_LOG) : "$build_dir/logs/1_synth.log"}]
set file [open $flat_log]
set delays [regexp -all -inline {ABC: WireLoad.*?Delay =\s*([0-9.]+) ps} [read $file]]
close $file
if {[llength $delays] == 0} { error "no ABC delay found in $flat_log" }
set flat_delay_ps [lindex $delays end]

set script $work_dir/abc.script
set file [open $script w]
puts $file "strash; dch; map -B 0.9 -D $flat_delay_ps; topo; stime -c; buffer -c; upsize -c; dnsize -c"
close $file

set merged $work_dir/abc_cells.lib
set output [open $merged w]
set header 1
foreach lib [lsearch -all -inline -not [corner_libs SS [lindex $vt_order 0]] *_SEQ_*] {
  set file [open $lib]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  set first [lsearch -regexp $lines {^\s*cell\s*\(}]
  if {$header} { puts $output [join [lrange $lines 0 $first-1] "\n"] }
  puts $output [join [lrange $lines $first end-1] "\n"]
  set header 0
}
puts $output "}"
close $output
abc -script $script -liberty $merged {*}$dont_use_args -constr $constraints -D $period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf [lindex $port_buffer 0] A Y
tee -q -o $work_dir/check.txt check -mapped

# CELLS BY UNIT
# The elaborator names each instance's module unit$path, so the part before
# the dollar sign is the unit. Submodule instances are not cells.
set stats $work_dir/stat.json
tee -q -o $stats stat -json
set file [open $stats]
set lines [split [read $file] "\n"]
close $file

set module ""
set in_types 0
set units {}
foreach line $lines {
  if {[regexp {^\s*"\\\\([^"$]+)(\$[^"]*)?": \{$} $line -> unit]} {
    set module $unit
    if {$unit ni $units} {
      lappend units $unit
      foreach key {instances cells logic flops} { set tally($unit,$key) 0 }
    }
    incr tally($unit,instances)
    continue
  }
  if {$module eq ""} continue
  if {[regexp {"num_cells_by_type": \{} $line]} { set in_types 1; continue }
  if {$in_types && [regexp {^\s*\}} $line]} {
    set in_types 0
    set module ""
    continue
  }
  if {!$in_types || ![regexp {^\s*"([^"]+)":\s*(\d+)} $line -> type count]} continue
  if {[string index $type 0] eq "\$"} { error "unmapped cell $type in $module" }
  if {[string match {*$*} $type] || [string match fakeram_* $type]} continue
  incr tally($module,cells) $count
  if {![regexp {^(BUF|TIE)} $type]} { incr tally($module,logic) $count }
  if {[regexp {^(DFF|SDF|ASYNC)} $type]} { incr tally($module,flops) $count }
}
if {[llength $units] == 0} { error "no module found in $stats" }

set report [open $report_dir/unit_cells.txt w]
set line [format "%-20s %9s %9s %9s %9s" unit instances cells logic flops]
puts $report $line
puts $line
set totals {0 0 0}
foreach unit [lsort $units] {
  set figures [lmap key {cells logic flops} { set tally($unit,$key) }]
  set line [format "%-20s %9d %9d %9d %9d" $unit $tally($unit,instances) {*}$figures]
  puts $report $line
  puts $line
  set totals [lmap total $totals figure $figures { expr {$total + $figure} }]
}
set line [format "%-20s %9s %9d %9d %9d" total "" {*}$totals]
puts $report $line
puts $line
close $report
