source flow/setup.tcl
read_db $build_dir/2_pdn.odb
read_libraries
read_timing $flow_sdc
set block [ord::get_db_block]

# NETLIST CLEAN-UP
# Synthesis buffers go, so that repair sizes the nets on placed wires. The
# netlist has one tie cell of each kind, which would drive constants across
# the die: each load gets a tie cell of its own beside it.
remove_buffers
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# SCAN FLOPS
source flow/scan_replace.tcl

# GLOBAL PLACEMENT
# Timing-driven placement pulls the four quadrant paths toward the
# beamformer; routability-driven inflation keeps the channel mouths open.
set_placement_padding -global -left 1 -right 1
global_placement -density 0.62 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
write_db $build_dir/3_1_global.odb

# SPARE CELLS
# Created on the global placement, ahead of stitching, so that the spare
# flops join their region's chain and legalization takes every group.
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
# Every port that switches gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 3_place
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
