source flow/setup.tcl
read_db $build_dir/5_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_timing $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
report_stage 5_eco_before

# A routed design that meets both checks on its extracted wires passes
# through unchanged.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "ECO: nothing to repair"
  write_db $build_dir/5_eco.odb
  exit
}

# The cells as routed, to find what the repair touches.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR ON EXTRACTED WIRES
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# REROUTE
# Every net on a new, resized or moved cell loses its wires, so that the
# router lays it again along the new guides.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO: wires taken off $touched nets"
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_eco.odb
