# mme_engine taps and power grid

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)

read_db $build/scan.odb

# well taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $stripe_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 stripes cross the SRAMs and land on their met4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed points: the met5 stripes that reach the die edge end in pins, which must lie on the west and east edges only.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set feeds 0
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "met5" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
        utl::error FLW 11 "$name has a pin on $layer away from the west and east edges"
      }
      incr feeds
    }
  }
  if {$feeds == 0} { utl::error FLW 12 "$name has no feed point" }
  utl::info FLW 10 "$name is fed at $feeds met5 stripe ends"
}

check_supplies

write_db $build/pdn.odb
