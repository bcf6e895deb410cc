# Layout picture around the ECO: cells without wires, the new cells and the
# nets routed again for them highlighted.
read_db $::env(IMAGE_DB)
set view [list \
  {gui::clear_highlights -1} \
  {gui::clear_selections} \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {select -type Inst -name eco1_* -highlight 0} \
  {select -type Net -name eco1_* -highlight 1} \
  "save_image -area {$::env(IMAGE_AREA)} -resolution 0.025 $::env(IMAGE_PNG)"]
gui::show [join $view "; "] false
