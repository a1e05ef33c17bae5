# mme_engine: electrical and clock mends on the rerouted database, ahead of the antenna stage

# Sign-off of run signoff-10 read, on the routed layout, 14 pins over their capacitance limit at ss (12
# SRAM dout pins, up to 88.06 fF against 27.56 fF, and two buf_4 outputs at 475 and 386 fF against
# 353.4 fF), clock-pin slew of 177.58 ps at tt on the six registers of one clkbuf_8, and port registers
# of u_control up to 0.699 ns after their mean at ss. The causes, read on that layout:
# - Each dout net runs from its pin on the macro's edge to a select-row cell about 30 um away, but its
#   guides leave the channel's crowded mouth and run hundreds of microns along the macro's edge and
#   back (read_data[14] of u_bank_0.u_half_0: 180 um west on met3 and back on met1). The wire, not the
#   pin, is the load. A buffer beside the pin takes the wire off the pin.
# - The two buf_4 cells drive 22 and 5 loads over long wires; one size up carries the load.
# - The late registers sit behind leaves with three to five clock delay cells, which the tree stage's
#   balance put there before the routing repair's clock split buffers added levels ahead of the same
#   leaves (result_data[6]: two split buffers and five delay cells, 1.29 ns after the clock's earliest
#   sink at ss on sign-off's parasitics, where the bulk of the sinks lies within 0.9 ns). Such leaves
#   lose delay cells again, nearest the leaf first.
# The stage reads the extraction of its own first session (MEND_EXTRACT=1), as the ECO stage does, and
# routes only the nets that it changes, with every other wire kept.

source flow/config.tcl
source flow/mend_config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
set source route_reroute
if {[info exists ::env(MEND_SOURCE)]} { set source $::env(MEND_SOURCE) }
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
source flow/wire_rc.tcl
scale_signal_wire_rc $signal_wire_rc_scale
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $dont_use_cells
set_dont_use [dict keys $npc_notch_swaps]
set_placement_padding -masters $tie_cell -left 1 -right 1

# extracted parasitics, in a session of their own for the reason given in flow/eco.tcl
if {[info exists ::env(MEND_EXTRACT)] && $::env(MEND_EXTRACT)} {
  foreach {layer ohms} $eco_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $eco_rules_dir/rules.openrcx.sky130A.max.calibre
  write_spef $build/mend_max.spef
  extract_parasitics -ext_model_file $eco_rules_dir/rules.openrcx.sky130A.min.calibre
  write_spef $build/mend_min.spef
  exit
}
foreach spef {mend_max mend_min} {
  if {![file exists $build/$spef.spef] || [file mtime $build/$spef.spef] < [file mtime $build/$source.odb]} {
    utl::error FLW 120 "$build/$spef.spef is missing or older than $source.odb; run the extraction first (MEND_EXTRACT=1)"
  }
}
read_spef -corner slow $build/mend_max.spef
read_spef -corner fast $build/mend_min.spef

proc report_corners {stage} {
  foreach corner {slow fast} {
    utl::info FLW 121 [format "%s, %s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_corners "rerouted, extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/mend_before_electrical.rpt

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend terminals [$bterm getName] }
  return [lsort $terminals]
}
set terminals_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set terminals_before [$net getName] [net_terminals $net]
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source flow/clock_balance.tcl
source flow/clock_repair.tcl

# A driver's capacitance limit and load at the slow corner, in pF, from the timer's own check.
proc capacitance_check {net} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -net $net -scenes slow -verbose -digits 6
  set text [sta::redirect_string_end]
  if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text all limit load]} {
    return {}
  }
  return [list $limit $load]
}
# Nets over this load (farads) at the slow corner are checked against their driver's limit.
proc loaded_nets {threshold} {
  set scene [sta::find_scene slow]
  set nets {}
  foreach net [get_nets *] {
    if {[$net capacitance $scene max] > $threshold} { lappend nets $net }
  }
  return $nets
}
set loaded [loaded_nets 15e-15]
utl::info FLW 122 "[llength $loaded] nets over 15 fF at the slow corner"

# 1. Clock drivers over the clock slew at their sinks, one size up (flow/clock_repair.tcl).
upsize_clock_drivers $eco_clock_slew

# 2. Late leaves lose clock delay cells. A leaf whose latest sink lies more than mend_clock_late after
# the clock's earliest sink loses the delay cells ahead of it, nearest the leaf first, while it stays
# late. Its sinks then capture and launch earlier: a cell is kept if the setup slack into the leaf's
# registers at the slow corner, less the cells' arrival steps there, or the hold slack out of them at
# the fast corner, less the cells' delays there, would fall under the margins.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [clock_sinks $clock] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}
# the delay cells ahead of a cell's clock input, nearest first, each driving that chain alone
proc delay_chain {cell delay_cell} {
  set chain {}
  while {1} {
    set input [clock_input $cell]
    set net [get_nets -of_objects $input]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set up [get_cells -of_objects $driver]
    if {[get_property $up ref_name] ne $delay_cell} break
    lappend chain $up
    set cell $up
  }
  return $chain
}
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
# The delay cell leaves the netlist and its load moves to the cell's input net.
proc remove_delay_cell {cell} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst $cell]
  set input_net ""
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
  }
  if {$input_net in {"" NULL} || $output_net in {"" NULL}} {
    utl::error FLW 123 "delay cell [$inst getName] is not wired as a buffer"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads $iterm
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isSpecial] == 0} { $iterm disconnect }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  odb::dbInst_destroy $inst
}
# the delay of a cell's arcs from its clock input at a scene, the larger of rise and fall
proc arc_delay {cell scene min_max} {
  set input [clock_input $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  sta::redirect_string_begin
  report_dcalc -from $input -to $output -scene $scene -$min_max
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
  if {[llength $delays] == 0} { utl::error FLW 138 "no delay read for [get_full_name $cell] at $scene" }
  set worst 0.0
  foreach {all delay} $delays {
    if {$delay > $worst} { set worst $delay }
  }
  return $worst
}
proc trim_late_leaves {clock delay_cell late setup_margin hold_margin} {
  set leaves [clock_leaves $clock]
  set earliest ""
  dict for {name sinks} $leaves {
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
  }
  set removed 0
  set trimmed 0
  set kept_for_timing 0
  dict for {name sinks} $leaves {
    set latest [lindex [sink_window $sinks] 1]
    set excess [expr {$latest - $earliest - $late}]
    if {$excess <= 0} continue
    set chain [delay_chain [get_cells $name] $delay_cell]
    if {[llength $chain] == 0} continue
    set registers [get_cells -of_objects $sinks]
    set setup [path_slack -to $registers -path_delay max -scenes slow]
    set hold [path_slack -from $sinks -path_delay min -scenes fast]
    set shift 0.0
    set fast_shift 0.0
    set count 0
    foreach cell $chain {
      if {$excess - $shift <= 0} break
      set in [get_property [clock_input $cell] arrival_max_rise]
      set out [get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_max_rise]
      set step [expr {$out - $in}]
      set fast_step [arc_delay $cell fast min]
      if {$setup - ($shift + $step) < $setup_margin || $hold - ($fast_shift + $fast_step) < $hold_margin} {
        utl::info FLW 137 [format "%s: latest sink %.3f ns after the earliest keeps %s (%.3f ns at ss, %.3f at ff): setup slack %.3f ns into its registers, hold slack %.3f ns out of them" \
          $name [expr {$latest - $earliest}] [get_full_name $cell] $step $fast_step $setup $hold]
        incr kept_for_timing
        break
      }
      set shift [expr {$shift + $step}]
      set fast_shift [expr {$fast_shift + $fast_step}]
      remove_delay_cell $cell
      incr count
    }
    if {$count > 0} {
      incr removed $count
      incr trimmed
      utl::info FLW 124 [format "%s: latest sink %.3f ns after the earliest, %d delay cells removed (%.3f ns at ss)" \
        $name [expr {$latest - $earliest}] $count $shift]
    }
  }
  utl::info FLW 125 "late clock leaves: $removed delay cells removed ahead of $trimmed leaves, $kept_for_timing leaves kept cells for timing"
  return $removed
}
trim_late_leaves clk $clock_delay_cell $mend_clock_late $mend_setup_margin $mend_hold_margin

# 3. SRAM output pins over their capacitance limit, less the margin, get a buffer beside the pin that
# takes over every load of the net.
set ::mend_buffer_count 0
proc buffer_macro_outputs {nets margin buffer} {
  set added 0
  foreach net $nets {
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} continue
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set check [capacitance_check $net]
    if {[llength $check] != 2} continue
    lassign $check limit load
    if {$load <= $limit * (1.0 - $margin / 100.0)} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    # beside the pin, outside the macro, towards its loads
    lassign [pin_location $pin] x y
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    set y [expr {abs($y - $y_max) < abs($y - $y_min) ? $y_max + 2.0 : $y_min - 4.7}]
    set block [ord::get_db_block]
    while {[$block findInst mend_macro_buffer_$::mend_buffer_count] ne "NULL"
           || [$block findNet mend_macro_net_$::mend_buffer_count] ne "NULL"} {
      incr ::mend_buffer_count
    }
    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
      -buffer_name mend_macro_buffer_$::mend_buffer_count -net_name mend_macro_net_$::mend_buffer_count
    utl::info FLW 126 [format "%s: %.1f fF against %.1f fF, buffered" [get_full_name $pin] [expr {$load * 1e3}] [expr {$limit * 1e3}]]
    incr ::mend_buffer_count
    incr added
  }
  utl::info FLW 127 "SRAM outputs over their capacitance limit less $margin%: $added buffered"
  return $added
}
buffer_macro_outputs $loaded $mend_cap_margin $mend_macro_buffer

# 4. Cell outputs over their capacitance limit, less the margin, one size up.
proc upsize_loaded_drivers {nets margin sizes} {
  set resized 0
  set kept 0
  foreach net $nets {
    if {[catch {get_full_name $net}]} continue
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} continue
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set master [get_property $cell ref_name]
    set check [capacitance_check $net]
    if {[llength $check] != 2} continue
    lassign $check limit load
    if {$load <= $limit * (1.0 - $margin / 100.0)} continue
    if {![dict exists $sizes $master]} {
      utl::warn FLW 128 [format "%s (%s) drives %.1f fF against %.1f fF and has no larger size here" \
        [get_full_name $pin] $master [expr {$load * 1e3}] [expr {$limit * 1e3}]]
      incr kept
      continue
    }
    replace_cell $cell [dict get $sizes $master]
    utl::info FLW 129 [format "%s: %.1f fF against %.1f fF, %s to %s" [get_full_name $pin] [expr {$load * 1e3}] \
      [expr {$limit * 1e3}] $master [dict get $sizes $master]]
    incr resized
  }
  utl::info FLW 130 "cell outputs over their capacitance limit less $margin%: $resized sized up, $kept kept"
  return $resized
}
upsize_loaded_drivers [loaded_nets 15e-15] $mend_cap_margin $mend_driver_sizes

# 5. Repeaters on the data inputs' long wires, one or two sizes down. The stream inputs change with
# the drive's data while the block is halted, and on signoff-10's layout the long-wire buffers that
# they drive (110 of them buf_16) drew 0.41 mW of internal power of the 3.38 mW halted. A smaller
# size is kept only where the setup slack through the cell at ss, the slew at its loads and its
# load against the new limit keep their margins; else the cell goes back to its size.
proc input_repeaters {} {
  set repeaters {}
  set seen [dict create]
  foreach port [all_inputs -no_clocks] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set frontier [list [get_nets [[$bterm getNet] getName]]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[llength $net] == 0} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
        lappend repeaters $cell
        lappend frontier [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $repeaters
}
proc repeater_fits {cell setup_margin slew_limit} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[path_slack -through $output -path_delay max -scenes slow] < $setup_margin} { return 0 }
  set net [get_nets -of_objects $output]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew] && $slew > $slew_limit} { return 0 }
  }
  set check [capacitance_check $net]
  if {[llength $check] == 2 && [lindex $check 1] > [lindex $check 0]} { return 0 }
  return 1
}
proc downsize_input_repeaters {sizes setup_margin slew_limit} {
  set resized 0
  set kept 0
  foreach cell [input_repeaters] {
    set master [get_property $cell ref_name]
    if {![dict exists $sizes $master]} continue
    set done 0
    foreach smaller [dict get $sizes $master] {
      replace_cell $cell $smaller
      if {[repeater_fits $cell $setup_margin $slew_limit]} {
        set done 1
        break
      }
    }
    if {$done} {
      incr resized
    } else {
      replace_cell $cell $master
      incr kept
    }
  }
  utl::info FLW 139 "input repeaters: $resized sized down, $kept kept at their size"
  return $resized
}
downsize_input_repeaters $mend_repeater_sizes $mend_repeater_setup_margin $mend_repeater_slew

# The changed nets take placement estimates over the extraction, as in the ECO. The extraction still
# names the removed delay cells and their output nets, so the timer's warnings for those
# (STA-1648, STA-1650) are expected here and held back.
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
read_spef -corner slow $build/mend_max.spef
read_spef -corner fast $build/mend_min.spef
unsuppress_message STA 1648
unsuppress_message STA 1650
report_corners "mended, changed nets estimated"
report_check_types -max_slew -max_capacitance -violators > $reports/mend_after_electrical.rpt

# Unchanged cells are locked, so that legalisation moves only new and resized cells.
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 131 "[llength $changed] cells added or resized, $added of them added"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a changed cell loses its wires, and so does every net whose terminals changed.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
set terminals_changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  set name [$net getName]
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne [net_terminals $net]} {
    dict set rerouted $name $net
    incr terminals_changed
  }
}
utl::info FLW 132 "$terminals_changed further nets with changed terminals"
source flow/route_wires.tcl
set split 0
foreach net [pin_split_nets met1] {
  if {[dict exists $rerouted [$net getName]]} continue
  dict set rerouted [$net getName] $net
  incr split
}
utl::info FLW 133 "$split further nets with a wire cut on one of their pins"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 134 "[dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_mend.rpt -allow_congestion

proc count_violations {report} {
  if {![file exists $report]} { return 0 }
  set drc_file [open $report]
  set count [llength [regexp -all -inline {violation type:} [read $drc_file]]]
  close $drc_file
  return $count
}
# Nets left with violations are routed again by the rerouting stage's script in a session of its own
# (REROUTE_TARGET=route_mend): in run signoff-12's first start a resized scan-enable buffer's net
# crossed u_bank_2.u_half_1 and shorted to it in every iteration.
detailed_route -output_drc $reports/mend_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc_count [count_violations $reports/mend_drc.rpt]
utl::info FLW 135 "the mend's routing left $drc_count violations"
check_antennas -report_file $reports/antenna_mend.rpt
global_connect
check_supplies
write_db $build/route_mend_routed.odb
