source flow/setup.tcl
# The ECO stage's database, or another routed stage named in FINAL_SOURCE.
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_eco"}]
read_db $build_dir/$source.odb
read_corner_libraries
set ::clock_tree_built 1
read_timing $flow_sdc
set_propagated_clock [all_clocks]

# FILL
# Fillers only: decap cells added after routing can break spacing to the
# wires already in place.
set fillers {}
foreach vt $vt_order { lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }
filler_placement $fillers
check_placement
global_connect

# VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_stage final
