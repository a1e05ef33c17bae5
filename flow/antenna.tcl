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
# Two sessions: the diode rounds (ANTENNA_STEP=rounds, from the mend stage's database) and then the
# diodes beside the gates that the rounds leave over the ratio (ANTENNA_STEP=gates, from the rounds).
set step rounds
if {[info exists ::env(ANTENNA_STEP)]} { set step $::env(ANTENNA_STEP) }
if {$step ni {rounds gates}} { utl::error FLW 146 "ANTENNA_STEP is $step, not rounds or gates" }
set source [expr {$step eq "rounds" ? "route_mend" : "route_antenna_rounds"}]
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

# the router's violations left by the mend stage, which neither step may raise
set drc_before [count_violations $reports/route_mend_drc.rpt]
utl::info FLW 95 "$drc_before router violations before the antenna rounds"

set block [ord::get_db_block]
if {$step eq "rounds"} {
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
    file copy -force $kept $build/route_antenna_rounds.odb
  } else {
    global_connect
    check_supplies
    write_db $build/route_antenna_rounds.odb
  }
  file delete -force $kept
  exit
}

# Nets that the rounds leave over the ratio. The repair adds no diode to a net that already has one
# (GRT-0243), and a net's diodes may stand beside another of its gates, joined to the failing gate only
# on a higher layer: in signoff-10's layout net1258 ran 110 um of met3 into the D pin of
# u_newton.g_weights[0].value_copy[15], while its diode stood beside the net's other load 130 um away
# and joined it on met4 (ratio 923 against 400 on met3). Each gate pin that check_antennas names gets a
# diode of its own beside its cell, and its net is routed again, globally and in detail, with every
# other wire kept. The step is kept only if no net is left over the ratio and the router leaves no
# violation; else the routing before it is the result.
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line all name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line all name]} {
      set pin $name
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "" || $pin eq ""} { utl::error FLW 140 "$report: a violation outside a net's pin" }
      if {[list $net $pin] ni $pins} { lappend pins [list $net $pin] }
    }
  }
  close $file
  return $pins
}
set gate_report $reports/antenna_gates_before.rpt
set antenna_nets [check_antennas -report_file $gate_report]
utl::info FLW 147 "$antenna_nets nets over the antenna ratio after the diode rounds"
set result kept
if {$antenna_nets > 0} {
  set pins [antenna_pins $gate_report]
  if {[llength $pins] == 0} { utl::error FLW 141 "$antenna_nets nets over the ratio, but no pin read from $gate_report" }
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set nets [dict create]
  set count 0
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $gate eq "NULL"} { utl::error FLW 142 "antenna pin $pin_name of $net_name is not in the block" }
    while {[$block findInst antenna_gate_$count] ne "NULL"} { incr count }
    set diode [odb::dbInst_create $block $diode_master antenna_gate_$count]
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set nets $net_name $net
    utl::info FLW 143 "antenna_gate_$count beside $pin_name on $net_name"
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_gate_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  foreach net [pin_split_nets met1] {
    if {[dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_antenna_gates.rpt -allow_congestion
  detailed_route -output_drc $reports/antenna_drc_gates.rpt -droute_end_iter $route_iterations -verbose 1
  set drc_count [count_violations $reports/antenna_drc_gates.rpt]
  set after [check_antennas -report_file $reports/antenna_gates.rpt]
  utl::info FLW 144 "diodes beside [llength $pins] gate pins: $drc_count router violations, $after nets over the antenna ratio"
  if {$drc_count > $drc_before || $after > 0} {
    utl::warn FLW 145 "the diodes beside the gates are undone: $drc_count router violations, $after nets over the ratio"
    set result undone
  } else {
    set result gates
  }
}
if {$result eq "undone"} {
  file copy -force $build/$source.odb $build/route_antenna.odb
} else {
  global_connect
  check_supplies
  write_db $build/route_antenna.odb
}
