# mme_engine global placement

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)

read_db $build/pdn.odb
source flow/libraries.tcl
read_sdc $::env(FLOW_SDC)
check_constraints

# parasitic estimates and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $dont_use_cells

# Tie cells beside some cells break the poly rule npc.2, so they keep a site clear on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
} else {
  global_placement -density $place_density
}

write_db $build/global_place.odb
