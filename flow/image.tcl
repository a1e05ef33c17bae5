# mme_engine layout picture

read_db $::env(IMAGE_DB)
set layers {}
if {[info exists ::env(IMAGE_LAYERS)]} { set layers $::env(IMAGE_LAYERS) }

# The picture is drawn by the GUI, which runs this script once it is up.
gui::show {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  if {[llength $layers]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  # IMAGE_NET highlights one net; IMAGE_AREA (x0 y0 x1 y1 in um) draws a part of the layout
  if {[info exists ::env(IMAGE_NET)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    select -type Net -name $::env(IMAGE_NET) -highlight 0
  }
  if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -width 1200 $::env(IMAGE_PNG)
  } else {
    save_image -width 1200 $::env(IMAGE_PNG)
  }
} false
