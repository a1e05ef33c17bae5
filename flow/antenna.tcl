# mme_engine antenna repair on the routed database: diodes beside the gates, then the router again

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
# The ECO's routed database, or the routed database where no ECO ran.
set source route_eco
if {[info exists ::env(ANTENNA_SOURCE)]} { set source $::env(ANTENNA_SOURCE) }
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_cell -left 1 -right 1

check_antennas -report_file $reports/antenna_before_repair.rpt

# Placement before the repair. The repair holds every other cell in place and legalises only its
# diodes. In run route-3 a detailed placement after it moved cells under their wires, and the
# router then started from 131,618 violations; no placement step follows it here.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# On a detailed-routed database the repair checks the drawn wires, inserts the diodes, and routes
# the nets that gained one globally again; one iteration, since the router has to run in between.
repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin

set moved 0
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr diodes
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
    if {$moved <= 20} { utl::warn FLW 72 "$name moved in the antenna repair" }
  }
}
utl::info FLW 70 "antenna repair: $diodes diodes added, $moved other cells moved"
check_placement -verbose

source flow/route_wires.tcl
set extended [extended_point_nets]
foreach net $extended {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 73 "[llength $extended] nets with extended wire ends lose their wires"

detailed_route -output_drc $reports/antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc_count 0
if {[file exists $reports/antenna_drc.rpt]} {
  set drc_file [open $reports/antenna_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type:} [read $drc_file]]]
  close $drc_file
}
utl::info FLW 71 "routing after the antenna repair left $drc_count violations"
check_antennas -report_file $reports/antenna_after_repair.rpt
global_connect
check_supplies

write_db $build/route_antenna.odb
