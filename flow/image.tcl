# mme_engine placed layout picture

read_db $::env(BUILD)/place.odb

# The picture is drawn by the GUI, which runs this script once it is up.
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width 1200 $::env(BUILD)/place.png
} false
