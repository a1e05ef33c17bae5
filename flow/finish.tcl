# mme_engine fill, final views and extracted timing

source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

source flow/libraries.tcl
# The detailed routing, or the ECO's routed database by FINAL_SOURCE=route_eco.
set source route
if {[info exists ::env(FINAL_SOURCE)]} { set source $::env(FINAL_SOURCE) }
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# fill
# Decap and fill go in together after routing, since decap alone cannot close gaps of one or two
# sites (DPL-0002 at a tap in the first run) and neither has metal above the rails.
filler_placement -prefix FILLER_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
check_masters $macro_names
check_supplies

# The router's patches are lost in extraction, so the database and DEF are written first.
write_db $build/final.odb
write_def $build/final.def

# Taps, fill, decap and antenna diodes stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || $signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef

# timing at both corners on the extracted parasitics
report_design_area
foreach corner {slow fast} {
  utl::info FLW 50 [format "final, %s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
