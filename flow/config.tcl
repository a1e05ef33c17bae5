# mme_engine flow settings, by stage

set design_name mme_engine

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $liberty_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set dont_use_cells {*lpflow* *probe* *__edfxtp* *__edfxbp*}

# synthesis
# Sklansky carries and abc's mapper followed by buffering and sizing at ss. Before placement this gave
# -1.3 ns of setup slack, against -21 ns with ripple carries and abc's default script.
set carry_network sklansky
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set clock_gate_cell sky130_fd_sc_hd__dlclkp_4
set clock_gate_min_registers 4
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4

# floorplan: two columns of four SRAMs, logic in the centre strip
set die_margin_x 10.12
set die_margin_y 10.88
set core_width 1572.74
set core_height 1816.96
set macro_margin 27.0
set macro_channel 57.9
set bank_gap 57.9
set macro_halo 4.0
set half_select_rows 2
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set rail_width 0.48
set stripe_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# placement
set place_density 0.62

# Placement is wirelength-driven while the RTL misses the period by far. Timing-driven placement kept
# the resizer's trial fixes as 28% more cell area, and with them discarded it took 64 minutes.
set place_timing_driven 0
