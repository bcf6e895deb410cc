# Usage: VIEW_CORNER=slow|fast openroad -exit -no_init flow/readback.tcl, after make views
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build_dir/views
set work $build_dir/readback
file mkdir $work
set report [open $report_dir/readback_$corner.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# KIT AND ABSTRACT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$views/$design.lef has no macro $design" }

set counts [dict create]
foreach mterm [$master getMTerms] { dict incr counts [$mterm getSigType] }
note "abstract $views/$design.lef: [llength [$master getMTerms]] pins ([join [lmap {type count} $counts { list $count $type }] {, }])"
set layers [dict create]
foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
note "obstructions: [join [lmap {layer count} $layers { list $layer $count }] {, }]"

# TWO COPIES
# Every port of each copy becomes a top port named after the copy, except
# the clocks, which both copies share, and the test controls, held low as
# in functional use.
set shared {clk hclk}
set tied {scan_en test_mode}
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base $index
  } else {
    set base $name
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}

set instances {u_beam0 u_beam1}
set declarations {}
foreach port $shared { lappend declarations "  input $port;" }
set bodies {}
foreach instance $instances {
  set prefix [string range $instance 2 end]
  set connections {}
  foreach base [lsort [dict keys $directions]] {
    if {$base in $shared} {
      lappend connections ".$base\($base\)"
    } elseif {$base in $tied} {
      lappend connections ".$base\(1'b0\)"
    } else {
      set range ""
      if {[dict exists $bits $base]} {
        set indices [dict get $bits $base]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend declarations "  [dict get $directions $base] $range${prefix}_$base;"
      lappend connections ".$base\(${prefix}_$base\)"
    }
  }
  lappend bodies "  $design $instance (\n    [join $connections ",\n    "]\n  );"
}
set top ${design}_pair
set port_names [lmap line $declarations { lindex [string trimright $line ";"] end }]
set file [open $work/$top.v w]
puts $file "module $top ([join $port_names {, }]);"
puts $file [join $declarations "\n"]
puts $file [join $bodies "\n"]
puts $file "endmodule"
close $file

# LINK
read_liberty $views/${design}_$corner.lib
read_verilog $work/$top.v
link_design $top
set block [ord::get_db_block]
set copies 0
set open_pins 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  incr copies
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
note "linked $top against ${design}_$corner: $copies copies of $design, $open_pins signal pins unconnected"

# CLOCK INSERTION
# The model carries its clock insertion as min_clock_tree_path and
# max_clock_tree_path arcs on the clock pins. The rising edge is read.
set file [open $views/${design}_$corner.lib]
set model [read $file]
close $file
set insertion [dict create]
foreach clock $shared {
  set start [string first "pin(\"$clock\")" $model]
  set pin [string range $model $start [string first "\n    \}" $model $start]]
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
    if {![regexp $pattern $pin -> value]} {
      error "the model has no ${type}_clock_tree_path arc on $clock"
    }
    dict set insertion $clock $type $value
  }
  note [format "model insertion of %s: %.1f to %.1f ps" $clock [dict get $insertion $clock min] [dict get $insertion $clock max]]
}

# TIMING
# The specification's port budgets count from the clock's mean arrival at
# the registers. They are set here against virtual clocks whose latency
# stands for a SoC tree balanced to the copies (the middle of the model's
# insertion), and then against an unbalanced clock (latency zero).
create_clock -name clk -period 941.176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]
create_clock -name clk_ports -period 941.176
create_clock -name hclk_ports -period 2500
set_load 10 [all_outputs]
foreach instance $instances {
  set prefix [string range $instance 2 end]
  set_input_delay -clock clk_ports -max 376 [get_ports ${prefix}_fft*]
  set_input_delay -clock clk_ports -min 0 [get_ports ${prefix}_fft*]
  set_output_delay -clock clk_ports -max 423 [get_ports ${prefix}_sum_*]
  set_output_delay -clock clk_ports -min 0 [get_ports ${prefix}_sum_*]
  set_output_delay -clock clk_ports -max 518 [get_ports ${prefix}_steer_*]
  set_output_delay -clock clk_ports -min 0 [get_ports ${prefix}_steer_*]
  set ahb_inputs {}
  set ahb_outputs {}
  foreach base [dict keys $directions] {
    if {![regexp {^(h[a-z]+|irq)$} $base] || $base in $shared} continue
    if {[dict get $directions $base] eq "input"} {
      lappend ahb_inputs ${prefix}_$base
    } else {
      lappend ahb_outputs ${prefix}_$base
    }
  }
  set_input_delay -clock hclk_ports -max 1250 [get_ports $ahb_inputs]
  set_input_delay -clock hclk_ports -min 0 [get_ports $ahb_inputs]
  set_output_delay -clock hclk_ports -max 1250 [get_ports $ahb_outputs]
  set_output_delay -clock hclk_ports -min 0 [get_ports $ahb_outputs]
}

set groups {
  "FFT streams" fft*
  "sum beam" sum_*
  "steering" steer_*
  "AHB inputs" {hsel haddr* hwdata* htrans* hwrite hsize* hready hresetn}
  "AHB outputs" {hrdata* hreadyout hresp irq}
}
file delete $work/checks_$corner.txt
foreach setting {balanced zero} {
  foreach clock $shared {
    set latency [expr {$setting eq "zero" ? 0.0 : ([dict get $insertion $clock min] + [dict get $insertion $clock max]) / 2.0}]
    set_clock_latency $latency [get_clocks ${clock}_ports]
    note [format "%s clock latency of the SoC's port registers: %.1f ps" $clock $latency]
  }
  note [format "%-8s %-12s %11s %11s" copy ports "setup (ps)" "hold (ps)"]
  foreach instance $instances {
    foreach {label patterns} $groups {
      set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
      set slacks {}
      foreach side {max min} {
        set ends [find_timing_paths -through $pins -path_delay $side]
        lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
      }
      note [format "%-8s %-12s %11s %11s" $instance $label {*}$slacks]
    }
    if {$setting eq "balanced"} {
      report_checks -through [get_pins $instance/*] -path_delay min_max -format full_clock -digits 1 >> $work/checks_$corner.txt
    }
  }
}

# STA sees the same insertion as internal latency at each copy's clock pins.
report_clock_latency -include_internal_latency -digits 1 > $work/latency_$corner.txt
close $report
