yosys -import
source flow/setup.tcl

# LIBRARIES
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 2}]
set include_args {}
foreach dir $::env(RTL_INC) { lappend include_args -I $dir }
read_slang {*}$include_args --top $design -G TAPS=$taps {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# No ABC here and no full-adder map: the kit's FAx1 and HAxp5 are slow at
# the slow corner, so adders go to Kogge-Stone carry logic and multipliers to
# Booth arrays, and ABC maps everything at once below.
synth -top $design -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops take the names of the registers they hold, one bit each, so that the
# equivalence check and the scan script can find them.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [corner_libs SS [lindex $vt_order 0]] end] {*}$dont_use_args
opt

# LOGIC
set period_ps 941
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $port_buffer 0]"
puts $file "set_load 4.0"
close $file

set script $build_dir/abc.script
set file [open $script w]
puts $file "strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c"
close $file

# Yosys drops all but the last file when it merges several Liberty files
# for ABC, which leaves ABC without inverters and crashes it. The logic
# libraries share their templates, so their cells go into one file instead.
set merged $build_dir/abc_cells.lib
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

# REPORTS AND NETLIST
tee -o $report_dir/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
