# Checks that stop the flow

# Every instance is a kit cell or a listed macro.
proc check_masters {macro_names} {
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name ni $macro_names} { lappend unknown "[$inst getName] ($name)" }
    } elseif {![string match sky130_fd_sc_hd__* $name] || ![$master isCore]} {
      lappend unknown "[$inst getName] ($name)"
    }
  }
  if {[llength $unknown]} {
    utl::error FLW 1 "[llength $unknown] instances are neither kit cells nor listed macros: [lrange $unknown 0 9]"
  }
}

# No endpoint without a constraint, no unclocked register, no loop.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    utl::error FLW 2 "check_setup is not clean"
  }

  # The SRAMs' second port is tied off, and its clock pin with it, which check_setup reports as unclocked.
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set text [string trim [sta::redirect_string_end]]
  set unclocked {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {![tied_off $pin]} { lappend unclocked $pin }
  }
  if {[llength $unclocked]} {
    puts $text
    utl::error FLW 4 "[llength $unclocked] register clock pins have no clock: [lrange $unclocked 0 9]"
  }
}

proc tied_off {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] ne "sky130_fd_sc_hd__conb_1"} { return 0 }
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

# Every supply pin of every instance is on its net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins are not on their net: [lrange $open 0 9]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
