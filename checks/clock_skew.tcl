#!/bin/sh
# Usage: checks/clock_skew.tcl DATABASE [OUTPUT] \
CHECK_ARGS="$*" timeout 3600 openroad -exit -no_init -no_splash -threads 2 "$0"; status=$?; [ $status -gt 1 ] && echo "clock_skew: openroad stopped with status $status" && echo "CHECK clock_skew FAIL"; exit $status

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
lassign $arguments database output
if {$output eq ""} { set output build/calpe_mpt/checks/clock_skew.txt }

# The plan keeps the sum and steering port registers within 30 ps of the
# mean arrival of their clock.
set port_limit_ps 30.0
set figures {}
set misses 0
proc figure {name value} {
  global figures
  lappend figures $name $value
}

# Registers whose clock pins lie behind the given ports, with that pin
proc port_registers {ports direction} {
  if {$direction eq "out"} {
    set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
  } else {
    set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
  }
  set pins {}
  foreach cell $cells {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    lappend pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
  }
  return $pins
}

if {[catch {
  if {$database eq "" || ![file readable $database]} { error "no database '$database'" }

  # VIEWS
  # The kit's slow and fast Liberty, one release of each group as the
  # platform names them. The SRAMs have a typical view only, which serves
  # both corners.
  set kit $::env(FLOW_HOME)/platforms/asap7
  read_db $database
  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach {group release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
      foreach vt {L R SL} {
        read_liberty -corner $corner [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_${release}.lib*] 0]
      }
    }
    foreach sram {fakeram_256x64 fakeram_256x128} { read_liberty -corner $corner $kit/lib/NLDM/$sram.lib }
  }

  # TIMING
  # Propagated clocks from the functional SDC, wires estimated as the flow
  # estimates them
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # CLOCK ARRIVALS
  # Latency of the rising edge at each register's clock pin, midway between
  # its early and late arrival, at each corner
  set arrivals [dict create]
  foreach clock {clk hclk} {
    set count 0
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict incr sinks [get_full_name [get_nets -of_objects $pin]]
      set vertex [lindex [$pin vertices] 0]
      set times [dict create]
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (slow|fast) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner source]} continue
          if {$source ne $clock} continue
          dict lappend times $corner [expr {[$path arrival] * 1e12}]
        }
        $paths finish
      }
      if {[dict size $times] != 2} { error "no propagated $clock arrival at both corners for [get_full_name $pin]" }
      dict for {corner values} $times {
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
        dict set arrivals $clock $corner [get_full_name $pin] $middle
      }
      incr count
    }
    if {!$count} { error "no registers on $clock" }

    # A net with more registers than a leaf of the tree carries means that
    # no tree was built.
    set widest [tcl::mathfunc::max {*}[dict values $sinks]]
    if {$widest > 64} { error "one $clock net reaches $widest registers, so the database has no clock tree" }
    figure ${clock}_registers $count
  }

  # INSERTION DELAY BY DOMAIN
  set means [dict create]
  foreach clock {clk hclk} {
    foreach corner {slow fast} {
      set values [dict values [dict get $arrivals $clock $corner]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $clock $corner $mean
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      figure ${clock}_${corner}_insertion_min_ps [format %.1f $low]
      figure ${clock}_${corner}_insertion_mean_ps [format %.1f $mean]
      figure ${clock}_${corner}_insertion_max_ps [format %.1f $high]
      figure ${clock}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]
    }
  }

  # PORT REGISTERS
  # Sum and steering registers are held to the plan's 30 ps, and the FFT
  # input registers are reported beside them.
  set groups [list \
    sum [port_registers [get_ports sum_*] out] \
    steer [port_registers [get_ports steer_*] out] \
    fft [port_registers [get_ports {fft0_* fft1_* fft2_* fft3_*}] in]]
  foreach {group pins} $groups {
    if {![llength $pins]} { error "no $group port registers found" }
    figure ${group}_port_registers [llength $pins]
    foreach corner {slow fast} {
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        if {![dict exists $arrivals clk $corner $pin]} { error "$group port register $pin is not on clk" }
        set offset [expr {[dict get $arrivals clk $corner $pin] - [dict get $means clk $corner]}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $pin
        }
      }
      figure ${group}_${corner}_port_offset_ps [format %.1f $worst]
      if {$group ne "fft" && abs($worst) > $port_limit_ps} {
        puts [format "%s port register %s arrives %.1f ps from the clk mean at the %s corner, the plan allows %.0f" \
          $group $worst_pin $worst $corner $port_limit_ps]
        incr misses
      }
    }
  }

  file mkdir [file dirname $output]
  set file [open $output w]
  foreach {name value} $figures {
    puts $file "FIGURE $name $value"
    puts "FIGURE $name $value"
  }
  close $file
} message]} {
  puts "clock_skew: $message"
  puts "CHECK clock_skew FAIL"
  exit 1
}

puts "CHECK clock_skew [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
