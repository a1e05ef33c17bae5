# Spread of the clk arrival over every core-domain sink, registers and SRAM clk0 pins, at one corner
#
# openroad passes no arguments to its script, so SKEW_DB (database after clock tree synthesis),
# SKEW_CORNER (ss or ff), SKEW_SPEF (optional, else wires are estimated from placement),
# SKEW_LIMIT (0.6 ns) and SKEW_SDC (constraints/func.sdc) come from the environment.

proc fail {message} {
  puts "clock_skew: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set database [setting SKEW_DB ""]
set corner [setting SKEW_CORNER ""]
set limit [setting SKEW_LIMIT 0.6]
set sdc [setting SKEW_SDC constraints/func.sdc]
set pdk [setting PDK_ROOT /opt/pdk]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set macro_count 8

# corner libraries
set cell_libs [dict create \
  ss $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $cell_libs $corner]} {
  fail "SKEW_CORNER is $corner, not ss or ff"
}
set macro_lib $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
foreach path [list $database $sdc [dict get $cell_libs $corner] $macro_lib] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

if {[catch {
  read_db $database
  read_liberty [dict get $cell_libs $corner]
  read_liberty $macro_lib
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    set wires "parasitics from $::env(SKEW_SPEF)"
  } else {
    source $flow_home/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }
} message]} {
  fail "could not load the design: $message"
}

# The figure is the tree's own spread. The SDC's OCV derate belongs to the timing sign-off.
unset_timing_derate

puts "clock_skew: database $database, corner $corner, $wires"

# sinks
set clock [get_clocks clk]
if {[llength $clock] != 1} {
  fail "the SDC defines no clock clk"
}
# all_registers also returns both clock pins of each SRAM, and port 1's clock is tied off.
set macros [get_cells -hierarchical -filter "ref_name == $macro"]
set macro_names {}
foreach cell $macros {
  dict set macro_names [get_full_name $cell] 1
}
set sinks {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
foreach cell $macros {
  set pin [get_pins -quiet [get_full_name $cell]/clk0]
  if {[llength $pin] != 1} {
    fail "no clk0 pin on [get_full_name $cell]"
  }
  lappend sinks $pin
}
puts "clock_skew: $register_count register clock pins and [llength $macros] $macro clk0 pins"
if {$register_count == 0} {
  fail "no register is clocked by clk"
}
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] instances of $macro, expected $macro_count"
}

# arrival of the rising edge at each sink
set earliest ""
set latest ""
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    if {$unclocked <= 10} {
      puts "clock_skew: no clk arrival at [get_full_name $pin]"
    }
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {[get_property $pin lib_pin_name] eq "clk0"} {
    puts [format "clock_skew:   %-50s %.3f ns" [get_full_name $pin] $arrival]
  }
}
if {$unclocked > 0} {
  fail "$unclocked sinks have no arrival of clk"
}

set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock_skew: earliest %.3f ns at %s" {*}$earliest]
puts [format "clock_skew: latest   %.3f ns at %s" {*}$latest]
puts [format "clock_skew: spread %.3f ns over %d sinks at %s (limit %.3f ns)" $spread [llength $sinks] $corner $limit]
if {$spread > $limit} {
  fail [format "spread %.3f ns exceeds %.3f ns" $spread $limit]
}
puts "clock_skew: PASS"
exit 0
