# Hand-off views of the final block, one corner a session: with several
# corners loaded, a timing model takes the slow clock-to-output at the fast
# corner too.
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_db $build_dir/final.odb
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] { read_liberty $lib }

# The model counts from the block's pins, so the SDC's port drivers, which
# would add their own delay into every arc, are left out of its copy.
set source [open $func_sdc]
set copy [open $build_dir/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $build_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# VIEWS
file mkdir $build_dir/views
write_timing_model -library_name calpe_mpt_$corner -cell_name calpe_mpt $build_dir/views/calpe_mpt_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/calpe_mpt.lef
  write_verilog $build_dir/views/calpe_mpt.v
  file copy -force $build_dir/final.spef $build_dir/views/calpe_mpt.spef
  file copy -force $func_sdc $build_dir/views/calpe_mpt_func.sdc
  file copy -force $shift_sdc $build_dir/views/calpe_mpt_shift.sdc
  file copy -force $build_dir/final.gds $build_dir/views/calpe_mpt.gds
}
