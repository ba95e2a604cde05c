# ==============================================================================
# image.tcl
# Picture of the placed layout
# ==============================================================================

read_db $::env(IMAGE_DB)

# Display controls act only inside the GUI, which runs offscreen here
set picture {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
  save_image -width 520 $::env(IMAGE_FILE)
}
gui::show $picture false
