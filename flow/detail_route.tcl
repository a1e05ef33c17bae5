# mme_engine detailed routing

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
# The last global route: the second repair round's (global_route_repair2), unless DETAIL_SOURCE names another.
set source global_route_repair2
if {[info exists ::env(DETAIL_SOURCE)]} { set source $::env(DETAIL_SOURCE) }
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_cell -left 1 -right 1

# A first pass may cap the router's iterations to reach a layout, however dirty, early.
if {[info exists ::env(ROUTE_ITERATIONS)]} { set route_iterations $::env(ROUTE_ITERATIONS) }

# The layers come from set_routing_layers; the router refuses its own layer options (DRT-0509).
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter $route_iterations -verbose 1

# Antennas are left as the router found them. Repair on the routed wires, with its legalisation and
# a second run of the router in the same session, started that router at 131,618 violations in run
# route-3, and the clean routing before it was lost with the session.

set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  set drc_count [llength [regexp -all -inline {violation type:} [read $drc_file]]]
  close $drc_file
}
utl::info FLW 41 "detailed routing left $drc_count violations"
check_antennas -report_file $reports/antenna_route.rpt
global_connect
check_supplies

write_db $build/route.odb
