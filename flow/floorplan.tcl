# mme_engine netlist and outline

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)

# views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
source flow/libraries.tcl

# netlist
read_verilog $build/synth.v
link_design $design_name
check_masters $macro_names

# constraints
read_sdc $::env(FLOW_SDC)
check_constraints

# outline
set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_right + $die_margin_x}] [expr {$core_top + $die_margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl

write_db $build/floorplan_init.odb
