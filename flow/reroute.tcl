# mme_engine: nets that the routing left with violations get new guides and are routed again

# In signoff-5's routing every violation of the router lay on one net, net4565, a stream input from a
# long-wire buffer in the west bank gap to u_control.angle_held[19] in the lower west channel. Its
# guides ran on met2 through SRAM u_bank_0.u_half_1: the last global route gave the macro's inside
# vertical capacity, that was the path of least overflow, and the detailed router shorted the net
# to the macro in every iteration. Here the global router's capacity inside each macro is taken away
# (met1 to met3, inset by reroute_macro_inset um from the macro's edge) and each such net is routed
# again, globally and then in detail, with every other wire kept. An incremental global route makes
# no new guides for a net that it already routed, even with its wires gone, so the net's terminals
# move to a new net named reroute_<name>. The stage runs in a session of its own: in the ECO's
# session, a second incremental global route wrote its congestion report under a garbled file name
# in the working folder, and the second detailed route stopped with a segmentation fault (run eco-4).

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
set source route_eco
if {[info exists ::env(REROUTE_SOURCE)]} { set source $::env(REROUTE_SOURCE) }
# The stage also serves the mend stage's routing (REROUTE_TARGET=route_mend), with reports of its own.
set target route_reroute
if {[info exists ::env(REROUTE_TARGET)]} { set target $::env(REROUTE_TARGET) }
set tag [expr {$target eq "route_reroute" ? "reroute" : $target}]
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $tie_cell -left 1 -right 1
source flow/route_wires.tcl

proc count_violations {report} {
  if {![file exists $report]} {
    utl::info FLW 96 "no router report $report: the router writes none when it ends clean"
    return 0
  }
  set drc_file [open $report]
  set count [llength [regexp -all -inline {violation type:} [read $drc_file]]]
  close $drc_file
  return $count
}

# signal nets named in a router's violation report
proc violation_nets {report} {
  set nets [dict create]
  set block [ord::get_db_block]
  set drc_file [open $report]
  foreach line [split [read $drc_file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 85 "$report names net $name, which is not in the block" }
      if {[$net isSpecial]} continue
      dict set nets $name $net
    }
  }
  close $drc_file
  return $nets
}

# the router's report of the source database
set source_report $reports/eco_drc.rpt
if {[info exists ::env(REROUTE_REPORT)]} { set source_report $::env(REROUTE_REPORT) }
set drc_before [count_violations $source_report]
set block [ord::get_db_block]
set nets [expr {$drc_before > 0 ? [violation_nets $source_report] : [dict create]}]
utl::info FLW 97 "$drc_before router violations in $source_report, on [dict size $nets] signal nets"

if {[dict size $nets] > 0 && $reroute_rounds > 0} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / 1000.0 + $reroute_macro_inset}] \
      [expr {[$box yMin] / 1000.0 + $reroute_macro_inset}] \
      [expr {[$box xMax] / 1000.0 - $reroute_macro_inset}] \
      [expr {[$box yMax] / 1000.0 - $reroute_macro_inset}]]
    foreach layer {met1 met2 met3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set new_name "reroute_[string map {\\ {} [ _ ] _} $name]"
    set new_net [odb::dbNet_create $block $new_name]
    if {$new_net eq "NULL"} { utl::error FLW 86 "no new net $new_name for $name" }
    $new_net setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $new_net
    }
    odb::dbNet_destroy $net
    utl::info FLW 87 "$name routed again as $new_name"
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt -allow_congestion

  # Wires read back from the database that are cut on a pin stop the router (see route_wires.tcl).
  set split 0
  foreach net [pin_split_nets met1] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr split
    }
  }
  utl::info FLW 92 "$split nets with a wire cut on a pin lose their wires"
  detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set drc_count [count_violations $reports/${tag}_drc.rpt]
  utl::info FLW 88 "rerouting left $drc_count router violations, against $drc_before"
} elseif {[file exists $source_report]} {
  file copy -force $source_report $reports/${tag}_drc.rpt
}
check_antennas -report_file $reports/antenna_$tag.rpt
global_connect
check_supplies
write_db $build/$target.odb
