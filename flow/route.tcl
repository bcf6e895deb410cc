source flow/setup.tcl
read_db $build_dir/4_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_timing $flow_sdc
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks stay on M2 to M7. The M7 blockages from the floorplan
# keep a third of its tracks free for the SoC.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
write_db $build_dir/5_1_global.odb

# REPAIR ON GLOBAL WIRES
# The router keeps track of what the repair changes from the start of the
# incremental mode, and routes those nets again at its end.
estimate_parasitics -global_routing
report_stage 5_global_before_repair
global_route -start_incremental
# Extracted wires read slews up to 18% above the global-route estimate on
# long nets of the playback logic, so slew and capacitance keep 25% in hand.
repair_design -slew_margin 25 -cap_margin 25
# With the kit's wire RC this estimate read setup 30 ps worse than the
# extracted wires (run R11). The fitted RC brings the two together, and 5 ps
# are kept so that the extracted design needs no repair after routing.
repair_timing -setup -setup_margin 5 -repair_tns 100
# On the extracted wires of run R17, hold came out below this estimate by
# more than 6.2 ps on 1% of the 9,963 endpoints under 40 ps (111 of them,
# worst 14.6 ps). The margin covers 6 ps of that and the 6 ps that hold
# inside the block loses at the top. The ECO stage repairs the endpoints
# beyond it on the extracted wires, and fails if any stays under 6 ps.
set hold_margin 12
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_incremental.rpt

# REPAIR ON THE NEW GUIDES
# Legalizing about 2,000 hold buffers and routing their nets again took the
# worst hold slack from 16.0 to 4.5 ps (R16), so both are repaired once more.
estimate_parasitics -global_routing
report_stage 5_global_first_repair
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_incremental_second.rpt
estimate_parasitics -global_routing
report_stage 5_global

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_antenna.rpt
write_db $build_dir/5_route.odb
