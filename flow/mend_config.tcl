# mme_engine: settings of the mend stage (flow/mend.tcl), apart from flow/config.tcl so that the
# stages before it keep their inputs

# Mends on the rerouted database (flow/mend.tcl). A clock leaf whose latest sink lies more than
# mend_clock_late ns after the clock's earliest sink at ss loses delay cells while setup into its
# registers (slow corner) and hold out of them (fast corner) keep their margins; the hold margin is
# the ECO's. On signoff-10's layout the bulk of the sinks lay within 0.9 ns of the earliest at ss on
# sign-off's parasitics, the latest 1.29 ns after it.
set mend_clock_late 0.95
set mend_setup_margin 0.10
set mend_hold_margin 0.10
# Pins within this margin (percent) of their capacitance limit at ss count as over it.
set mend_cap_margin 10
set mend_macro_buffer sky130_fd_sc_hd__buf_4
# one size up for a cell output over its capacitance limit
set mend_driver_sizes [dict create \
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 \
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 \
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 \
  sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 \
  sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 \
  sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16]
# Repeaters on the data inputs' wires: the smaller sizes tried, smallest first, and the setup
# slack (ns at ss) and slew at their loads (ns at ss, against the specification's 0.75 ns) that
# each must keep.
set mend_repeater_sizes [dict create \
  sky130_fd_sc_hd__buf_16 {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12} \
  sky130_fd_sc_hd__buf_12 {sky130_fd_sc_hd__buf_8}]
set mend_repeater_setup_margin 0.30
set mend_repeater_slew 0.60
