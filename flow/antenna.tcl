# mme_engine antenna repair on the routed wires, after the ECO and the rerouting

# The session reads the rerouted database and runs no global route, so that the repair judges the
# drawn wires: in run route-16 a repair in a session that had routed globally judged the guides (149
# nets against 48 on the wires). Each round holds every placed cell, adds diodes where the wires
# break the ratio, legalises only the diodes, and routes again from the wires. A round that leaves the
# router with violations, or that does not lower the count of nets over the ratio, is undone: the
# routing before it is the result.

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
set source route_reroute
if {[info exists ::env(ANTENNA_SOURCE)]} { set source $::env(ANTENNA_SOURCE) }
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_cell -left 1 -right 1
source flow/route_wires.tcl

proc count_violations {report} {
  if {![file exists $report]} { return 0 }
  set drc_file [open $report]
  set count [llength [regexp -all -inline {violation type:} [read $drc_file]]]
  close $drc_file
  return $count
}

# the router's violations left before this stage, which a round must not raise
set drc_before [count_violations $reports/reroute_drc.rpt]
utl::info FLW 95 "$drc_before router violations before the antenna rounds"

set block [ord::get_db_block]
set antenna_nets [check_antennas -report_file $reports/antenna_before.rpt]
utl::info FLW 90 "$antenna_nets nets over the antenna ratio on the routed wires read"
if {[info exists ::env(ANTENNA_ROUNDS)]} { set post_route_antenna_rounds $::env(ANTENNA_ROUNDS) }
set kept $build/route_antenna_kept.odb
for {set round 1} {$round <= $post_route_antenna_rounds && $antenna_nets > 0} {incr round} {
  write_db $kept
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set diodes_before [llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]]
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set diodes [expr {[llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]] - $diodes_before}]
  utl::info FLW 91 "antenna round $round: $diodes diodes added"

  # Wires read back from the database that are cut on a pin stop the router (see route_wires.tcl).
  set split 0
  foreach net [pin_split_nets met1] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr split
    }
  }
  utl::info FLW 92 "antenna round $round: $split nets with a wire cut on a pin lose their wires"
  detailed_route -output_drc $reports/antenna_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
  set drc_count [count_violations $reports/antenna_drc_$round.rpt]
  set after [check_antennas -report_file $reports/antenna_$round.rpt]
  utl::info FLW 93 "antenna round $round: $drc_count router violations, $after nets over the antenna ratio"
  if {$drc_count > $drc_before || $after >= $antenna_nets} {
    utl::warn FLW 94 "antenna round $round is undone: $drc_count router violations, $after nets against $antenna_nets"
    # the database of the round before is the result
    set antenna_nets -1
    break
  }
  set antenna_nets $after
}

if {$antenna_nets < 0} {
  file copy -force $kept $build/route_antenna.odb
} else {
  global_connect
  check_supplies
  write_db $build/route_antenna.odb
}
file delete -force $kept
