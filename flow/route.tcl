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
estimate_parasitics -global_routing
report_stage 5_global_before_repair
# Extracted wires read slews up to 18% above the global-route estimate on
# long nets of the playback logic, so slew and capacitance keep 25% in hand.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0 -repair_tns 100
# The global-route estimate read hold about 14 ps better than the extracted
# wires on scan inputs and SRAM addresses, so hold gets a 20 ps margin here.
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_incremental.rpt
estimate_parasitics -global_routing
report_stage 5_global

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/5_antenna.rpt
write_db $build_dir/5_route.odb
