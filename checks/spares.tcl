#!/bin/sh
# Usage: checks/spares.tcl [--version VALUE] DATABASE CHAIN_FILE [OUTPUT] [USED_LIST] \
CHECK_ARGS="$*" timeout 1800 openroad -exit -no_init -no_splash -threads 1 "$0"; status=$?; [ $status -gt 1 ] && echo "spares: openroad stopped with status $status" && echo "CHECK spares FAIL"; exit $status

# ARGUMENTS
# The chain file is the order file of the scan chains. The used list names
# the spares that a metal-only change has taken, one a line, # starts a
# comment. --version gives the value that the revision cells must encode.
set expected_version 0x02
set positional {}
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
for {set index 0} {$index < [llength $arguments]} {incr index} {
  set argument [lindex $arguments $index]
  switch -- $argument {
    --version { set expected_version [lindex $arguments [incr index]] }
    default { lappend positional $argument }
  }
}
lassign $positional database chain_file output used_file
if {$output eq ""} { set output build/calpe_mpt/checks/spares.txt }

set reach_limit 30.0
set revision_distance_limit 5.0

# Cell kind, master and count of one group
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
set spare_pattern {^spare_(west|east|ch\d+|gap\d+)_(r\d+(?:c\d+)?)_([a-z0-9]+)_(\d+)$}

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

# RULE TALLY
# Each rule counts the items it tests and prints its first ten faults. A
# rule with faults gives one MISS line at the end.
set tally [dict create]
proc test {rule passed message} {
  global tally
  dict update tally $rule counts {
    if {![info exists counts]} { set counts {0 0} }
    lassign $counts tested failed
    incr tested
    if {!$passed} {
      incr failed
      if {$failed <= 10} { puts $message }
    }
    set counts [list $tested $failed]
  }
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  return $drivers
}

# Port behind a pin, through clock gates, buffers and inverters
proc source_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      return [expr {$inverted ? "inverted [$port getName]" : [$port getName]}]
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} { return "" }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net through buffers and inverters: scan inputs, output ports
# and any other pin
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] { lappend found [list port [$port getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [regexp {^SDF[HL]x} $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend found [list other "[$inst getName] pin $pin"]
      }
    }
  }
  return $found
}

if {[catch {
  foreach file [list $database $chain_file] {
    if {$file eq "" || ![file readable $file]} { error "can't read '$file'" }
  }
  if {![regexp {^(0x[0-9a-fA-F]+|\d+)$} $expected_version]} { error "--version '$expected_version' is not a number" }
  set expected_version [expr {$expected_version}]

  # CHAIN FILE
  set file_chain [dict create]
  set file [open $chain_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+)\s+(clk|hclk)\s+(\S+)$} $line -> chain domain flop]} {
      close $file
      error "$chain_file line $number does not parse: $line"
    }
    dict set file_chain $flop [list $chain $domain]
  }
  close $file
  if {![dict size $file_chain]} { error "$chain_file lists no flop" }

  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SPARE CELLS
  set kind_master [dict create]
  set kind_count [dict create]
  set group_size 0
  foreach {kind master count} $spare_kinds {
    dict set kind_master $kind $master
    dict set kind_count $kind $count
    incr group_size $count
  }
  set groups [dict create]
  set spare_of [dict create]
  set revision [dict create]
  set area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} $name -> bit side]} {
      dict set revision $bit $side $inst
      continue
    }
    if {![string match spare_* $name]} continue
    incr spare_cells
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set parsed [regexp $spare_pattern $name -> region place kind index]
    test name [expr {$parsed && [dict exists $kind_master $kind] && $index < [dict get $kind_count $kind]}] \
      "$name does not name a cell of a spare group"
    if {!$parsed || ![dict exists $kind_master $kind]} continue
    set prefix spare_${region}_$place
    dict set groups $prefix region $region
    dict set groups $prefix cells $kind $index $inst
    dict set spare_of $inst [list $prefix $kind]
  }

  # USED LIST
  set used [dict create]
  if {$used_file ne ""} {
    if {![file readable $used_file]} { error "can't read the used list '$used_file'" }
    set file [open $used_file]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      set line [string trim [regsub {#.*} $line ""]]
      if {$line eq ""} continue
      if {[llength [split $line]] != 1} {
        close $file
        error "$used_file line $number does not parse: $line"
      }
      set inst [$block findInst $line]
      test used [expr {$inst ne "NULL" && [dict exists $spare_of $inst]}] "used spare $line is not a spare cell of the database"
      if {$inst ne "NULL"} { dict set used $inst 1 }
    }
    close $file
  }
  figure used_spares [dict size $used]

  # SCAN CHAINS
  # Traced from each scan_in port through scan inputs, buffers and
  # inverters to its scan_out port.
  if {[$block findBTerm scan_en] eq "NULL"} { error "the database has no scan_en port" }
  set on_chain [dict create]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    set net [$port getNet]
    set order {}
    set seen [dict create]
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      if {![llength $flops] && [list port "scan_out\[$chain\]"] in $loads} {
        foreach flop $order { dict set on_chain $flop $chain }
        break
      }
      if {[llength $flops] != 1 || [dict exists $seen [lindex $flops 0 1]]} break
      lappend order [lindex $flops 0 1]
      dict set seen [lindex $order end] 1
      set net [[[lindex $order end] findITerm QN] getNet]
    }
  }

  # GROUPS
  set complete {}
  set by_region [dict create]
  set spare_flops 0
  dict for {prefix group} $groups {
    dict incr by_region [dict get $group region]
    set cells [dict get $group cells]
    set whole 1
    foreach {kind master count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        set present [dict exists $cells $kind $index]
        test group $present "$prefix has no cell ${prefix}_${kind}_$index"
        if {!$present} {
          set whole 0
          continue
        }
        set inst [dict get $cells $kind $index]
        set actual [[$inst getMaster] getName]
        test master [expr {$actual eq $master}] "[$inst getName] is $actual, not $master"
        test placed [$inst isPlaced] "[$inst getName] is not placed"
        if {$actual ne $master || ![$inst isPlaced]} { set whole 0 }
      }
    }
    set ties [dict create]
    foreach {kind pin} {tiehi H tielo L} {
      if {[dict exists $cells $kind 0]} {
        set iterm [[dict get $cells $kind 0] findITerm $pin]
        if {$iterm ne "NULL"} { dict set ties $iterm 1 }
      }
    }

    # Rules of every cell
    set xs {}
    set ys {}
    dict for {kind indices} $cells {
      dict for {index inst} $indices {
        set name [$inst getName]
        set listed [dict exists $used $inst]
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y

        if {$kind eq "sdfh"} {
          incr spare_flops
          test flop_dont_touch [expr {![$inst isDoNotTouch]}] "spare flop $name is dont_touch, which stops the clock tree builder"
          test scan_enable [expr {[source_port [$inst findITerm SE]] eq "scan_en"}] "spare flop $name pin SE does not come from scan_en"
          set clock [source_port [$inst findITerm CLK]]
          test clock [expr {$clock eq "clk"}] "spare flop $name is clocked from '$clock', not from clk"
          set chain [expr {[dict exists $on_chain $inst] ? [dict get $on_chain $inst] : ""}]
          test chain [expr {$chain ne ""}] "spare flop $name is on no scan chain from scan_in to its scan_out"
          set listed_chain [expr {[dict exists $file_chain $name] ? [dict get $file_chain $name] : ""}]
          test chain_file [expr {$listed_chain eq [list $chain clk]}] \
            "spare flop $name is on chain [expr {$chain eq "" ? "none" : $chain}] of the database, [expr {$listed_chain eq "" ? "missing from the chain file" : "listed as '$listed_chain' in the chain file"}]"
          set net [[$inst findITerm QN] getNet]
          if {!$listed && $net ne "NULL"} {
            set other [lsearch -all -inline -index 0 [scan_loads $net] other]
            test unloaded [expr {![llength $other]}] "spare flop $name pin QN feeds [lindex $other 0 1] besides the chain"
          }
          set inputs {D}
        } elseif {$kind in {tiehi tielo}} {
          test dont_touch [$inst isDoNotTouch] "spare tie $name is not dont_touch"
          set pin [expr {$kind eq "tiehi" ? "H" : "L"}]
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL" || $listed} continue
          foreach port [$net getBTerms] { test tie_loads 0 "spare tie $name drives port [$port getName]" }
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              if {[$iterm getInst] ne $inst} { test tie_loads 0 "net [$net getName] of spare tie $name has a second driver [[$iterm getInst] getName]" }
              continue
            }
            set load [$iterm getInst]
            set own [expr {[dict exists $spare_of $load] && [lindex [dict get $spare_of $load] 0] eq $prefix}]
            test tie_loads [expr {$own || [dict exists $used $load]}] \
              "spare tie $name feeds [$load getName] pin [[$iterm getMTerm] getName] outside its group"
          }
          continue
        } else {
          test dont_touch [$inst isDoNotTouch] "spare cell $name is not dont_touch"
          set inputs {}
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "INPUT"} {
              lappend inputs [$mterm getName]
            } elseif {[$mterm getIoType] eq "OUTPUT" && !$listed} {
              set net [$iterm getNet]
              test unloaded [expr {$net eq "NULL" || [load_count $net] == 0}] \
                "spare cell $name pin [$mterm getName] drives [expr {$net eq "NULL" ? "" : [load_count $net]}] loads on net [expr {$net eq "NULL" ? "" : [$net getName]}]"
            }
          }
        }

        # Inputs tied to the group's own ties
        if {$listed} continue
        foreach pin $inputs {
          set net [[$inst findITerm $pin] getNet]
          if {$net eq "NULL"} {
            test tied 0 "spare cell $name pin $pin is floating (no net)"
            continue
          }
          set drivers [driver_of $net]
          if {![llength $drivers]} {
            test tied 0 "spare cell $name pin $pin is floating (net [$net getName] has no driver)"
          } elseif {[llength $drivers] > 1 || ![dict exists $ties [lindex $drivers 0]]} {
            test tied 0 "spare cell $name pin $pin is driven by [join [lmap driver $drivers { [$driver getInst] getName }] {, }], not by its group's ties"
          } else {
            test tied 1 ""
          }
        }
      }
    }
    set count [llength $xs]
    dict set groups $prefix centre [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
    if {$whole && $count == $group_size} { lappend complete $prefix }
  }

  figure spare_groups [dict size $groups]
  figure spare_groups_complete [llength $complete]
  figure spare_cells $spare_cells
  figure spare_flops $spare_flops
  figure spare_area_um2 [format %.2f $area]
  foreach region [lsort -dictionary [dict keys $by_region]] {
    figure spare_groups_$region [dict get $by_region $region]
  }
  if {![dict size $groups]} { miss "the database holds no spare groups (no instance named spare_<region>_<place>_<cell>_<n>)" }

  # REVISION CELLS
  # Bit N of the version is 1 when u_high drives and u_low hangs unloaded.
  set version 0
  set decoded 0
  set widest 0.0
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach {side master} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
      set found [dict exists $revision $bit $side]
      test revision $found "revision cell u_regs.u_revision.g_bit\[$bit\].u_$side is missing"
      if {!$found} continue
      set inst [dict get $revision $bit $side]
      set actual [[$inst getMaster] getName]
      test revision [expr {$actual eq $master}] "revision cell [$inst getName] is $actual, not $master"
      test revision [$inst isDoNotTouch] "revision cell [$inst getName] is not dont_touch"
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [load_count [$iterm getNet]] }
      }
      dict set pair $side [list $inst $loads]
    }
    if {[dict size $pair] != 2} continue
    lassign [dict get $pair high] high high_loads
    lassign [dict get $pair low] low low_loads
    lassign [centre $high] x0 y0
    lassign [centre $low] x1 y1
    set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set widest [expr {max($widest, $distance)}]
    test revision [expr {$distance <= $revision_distance_limit}] \
      [format "revision cells of bit %d are %.2f um apart" $bit $distance]
    set one [expr {($high_loads > 0) != ($low_loads > 0)}]
    test revision $one "revision bit $bit has $high_loads loads on u_high and $low_loads on u_low"
    if {$one} {
      incr decoded
      if {$high_loads > 0} { set version [expr {$version | (1 << $bit)}] }
    }
  }
  figure revision_pair_distance_um [format %.2f $widest]
  if {$decoded == 8} {
    figure revision_version [format 0x%02X $version]
    if {$version != $expected_version} {
      miss [format "the revision cells encode version 0x%02X, not 0x%02X" $version $expected_version]
    }
  }

  # REACH
  # Distance from each placed standard cell's centre to the centre of the
  # nearest complete group, taken as the mean of its cells' centres.
  set measured 0
  set beyond 0
  set worst -1.0
  set worst_cell ""
  set worst_group ""
  set centres [lmap prefix $complete { concat $prefix [dict get $groups $prefix centre] }]
  if {[llength $centres]} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} continue
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      lassign [centre $inst] x y
      set nearest 1e9
      foreach item $centres {
        lassign $item prefix group_x group_y
        set distance [expr {hypot($x - $group_x, $y - $group_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_group $prefix
        }
      }
      incr measured
      if {$nearest > $reach_limit} { incr beyond }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
        set worst_group $nearest_group
        set worst_place [format "(%.2f, %.2f)" $x $y]
      }
    }
    puts [format "worst reach %.2f um from %s at %s um to the centre of %s" $worst $worst_cell $worst_place $worst_group]
    figure reach_cells $measured
    figure spare_worst_reach_um [format %.2f $worst]
    figure reach_cells_beyond_limit $beyond
    if {$beyond} { miss [format "%d of %d placed standard cells lie farther than %.0f um from a complete spare group" $beyond $measured $reach_limit] }
  } else {
    miss "no complete spare group, so no cell is within reach of one"
  }

  # SUMMARY
  set rules {
    name "spare cell names do not name a cell of a group"
    used "names of the used list are not spare cells"
    group "cells of spare groups are missing"
    master "spare cells have the wrong master"
    placed "spare cells are not placed"
    dont_touch "spare logic and tie cells are not dont_touch"
    flop_dont_touch "spare flops are dont_touch"
    tied "spare inputs are not tied to their group's tie cells"
    unloaded "spare outputs are loaded"
    tie_loads "spare tie loads lie outside their group"
    scan_enable "spare flops do not take scan_en"
    clock "spare flops are not clocked from clk"
    chain "spare flops are on no scan chain"
    chain_file "spare flops are missing from the chain file or on another chain there"
    revision "revision cell tests fail"
  }
  foreach {rule text} $rules {
    if {![dict exists $tally $rule]} continue
    lassign [dict get $tally $rule] tested failed
    if {$failed} { miss "$failed of $tested $text" }
  }

  file mkdir [file dirname $output]
  set file [open $output w]
  foreach {name value} $figures {
    puts $file "FIGURE $name $value"
    puts "FIGURE $name $value"
  }
  close $file
} message]} {
  puts "spares: $message"
  puts "CHECK spares FAIL"
  exit 1
}

puts "CHECK spares [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
