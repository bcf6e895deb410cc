set block [ord::get_db_block]

# CLOCK DOMAIN
# An empty result means that the trace met a cell other than a clock gate,
# buffer or inverter.
proc clock_domain {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      return [expr {$inverted ? "inverted [$port getName]" : [$port getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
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

# SCAN REPLACEMENT
# swapMaster refuses a master with other pins, so each flop is rebuilt under
# its own name on its scan twin. Supply pins are copied too, because the
# grid is already in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced [dict create]
set unscanned {}
set scan_flops {}
set scan_masters [dict values $scan_twin]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} continue
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base flavour]} {
    lappend unscanned [list [$inst getName] $master_name "not a kit flop"]
    continue
  }
  if {$base in $scan_masters} {
    lappend scan_flops $inst
    continue
  }
  if {![dict exists $scan_twin $base]} {
    set reason "no scan twin"
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      set reason "asynchronous reset, no scan twin"
    }
    lappend unscanned [list [$inst getName] $master_name $reason [clock_domain [$inst findITerm CLK]]]
    continue
  }

  set twin [[ord::get_db] findMaster [dict get $scan_twin $base]_$flavour]
  if {$twin eq "NULL"} { error "no master [dict get $scan_twin $base]_$flavour for [$inst getName]" }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }

  dict incr replaced "$master_name [$twin getName]"
  lappend scan_flops $scan
}

# SI pins stay open until the chains are stitched after global placement.

# REPORT
set by_domain [dict create]
foreach inst $scan_flops {
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} { set domain "untraced" }
  dict incr by_domain $domain
}

set report [open $report_dir/scan_replace.txt w]
puts $report [format "%-28s %-28s %8s" "plain flop" "scan flop" "count"]
dict for {pair count} $replaced {
  puts $report [format "%-28s %-28s %8d" {*}$pair $count]
}
puts $report ""
puts $report [format "%-28s %8s" "clock domain" "scan flops"]
dict for {domain count} $by_domain {
  puts $report [format "%-28s %8d" $domain $count]
}
puts $report [format "%-28s %8d" "total" [llength $scan_flops]]
puts $report ""
puts $report "unscanned flops: [llength $unscanned]"
foreach entry $unscanned {
  puts $report [format "  %-40s %-26s %-6s %s" [lindex $entry 0] [lindex $entry 1] [lindex $entry 3] [lindex $entry 2]]
}
close $report
puts "scan replacement: [llength $scan_flops] scan flops, [llength $unscanned] unscanned"
