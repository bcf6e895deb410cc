source flow/setup.tcl
read_db $build_dir/5_eco.odb
set block [ord::get_db_block]

# START CELLS FREE AGAIN
# The edit stage locked every placed start cell and kept it from repair.
set start_cells 0
foreach instance [$block getInsts] {
  if {![$instance isDoNotTouch]} continue
  $instance setDoNotTouch 0
  $instance setPlacementStatus PLACED
  incr start_cells
}
puts "ECO 1: $start_cells start cells placed and free again"
write_db $build_dir/5_eco1.odb
