# mme_engine: timing of a routed database on the ECO's extraction (the kit's max rules at the slow
# corner, min at the fast), with the flow's SDC, for trial databases that have not been through the
# final stage. Run by make routed-timing ROUTED_DB=... (reports in ROUTED_TIMING_OUT).
source flow/config.tcl
source flow/checks.tcl
source $::env(KIT)/macros.tcl
source flow/libraries.tcl
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach {layer ohms} $eco_cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_rules_dir/rules.openrcx.sky130A.max.calibre
write_spef $::env(ROUTED_TIMING_OUT)/max.spef
extract_parasitics -ext_model_file $eco_rules_dir/rules.openrcx.sky130A.min.calibre
write_spef $::env(ROUTED_TIMING_OUT)/min.spef
read_spef -corner slow $::env(ROUTED_TIMING_OUT)/max.spef
read_spef -corner fast $::env(ROUTED_TIMING_OUT)/min.spef
foreach corner {slow fast} {
  puts [format "routed_timing: %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(ROUTED_TIMING_OUT)/setup_end.rpt
report_checks -path_delay max -corner slow > $::env(ROUTED_TIMING_OUT)/setup_worst.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(ROUTED_TIMING_OUT)/electrical.rpt
puts "routed_timing: slew/cap violators: [llength [regexp -all -inline {\(VIOLATED\)} [read [open $::env(ROUTED_TIMING_OUT)/electrical.rpt]]]] lines VIOLATED"
