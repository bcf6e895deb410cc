# Parasitics of a routed stage database, in a session of their own, since
# extraction drops the router's patches from the database it reads.
source flow/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
