# Layout picture of a stage database: cells, macros, pins, signal wires and
# the M7 blockages, with the supply nets hidden so that the cells show.
read_db $::env(IMAGE_DB)
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set view [list \
  {gui::clear_highlights -1} \
  {gui::clear_selections} \
  {gui::fit} \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Misc/Instances/*" visible false} \
  {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true}]

# MARKED CELLS
# IMAGE_MARKS lists instance name patterns, each highlighted in a colour of
# its own (the spare groups and revision cells of the release record).
# Wires are hidden then, since they cover cells of this size.
set marks [expr {[info exists ::env(IMAGE_MARKS)] ? $::env(IMAGE_MARKS) : ""}]
if {$marks ne ""} {
  lappend view {gui::set_display_controls "Nets/*" visible false}
}
set index 0
foreach pattern $marks {
  lappend view "select -type Inst -name {$pattern} -highlight $index"
  incr index
}
lappend view "save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_PNG)"
gui::show [join $view "; "] false
