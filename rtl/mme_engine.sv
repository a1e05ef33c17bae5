// Harmonic-domain permanent-magnet machine model engine, top level.
// The free clock branch carries the APB bridge, the registers and the step sequencer with its stream and
// result registers. Two root gates feed the datapath (front end, basis, Newton unit, lanes, output stage)
// and the coefficient store, which see edges only during a step or a table access.
module mme_engine
  import mme_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // voltage stream
  input  logic        voltage_valid,
  output logic        voltage_ready,
  input  logic [47:0] voltage_data,

  // angle and speed stream
  input  logic        angle_valid,
  output logic        angle_ready,
  input  logic [31:0] angle_data,

  // currents and torque
  output logic        result_valid,
  input  logic        result_ready,
  output logic [71:0] result_data,

  input  logic        step_trigger,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // test
  input  logic        test_mode,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // clocks and resets
  // rst_core_n is also sampled as data by the APB side, which answers with an error while the core is in reset.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_apb_n;
  logic clk_datapath;
  logic clk_store;
  logic datapath_clock_en;
  logic store_clock_en;

  // APB to core
  logic        apb_start;
  logic        apb_write;
  logic [13:0] apb_address;
  logic [31:0] apb_write_data;
  logic        apb_busy;
  logic        apb_idle;
  logic        apb_done;
  logic        apb_error;
  logic [31:0] apb_read_data;
  logic        core_ready;
  logic        core_known;
  logic        bus_request;
  logic        bus_write;
  logic [13:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_read_data;

  // registers
  logic               run;
  logic [15:0]        volt_gain;
  logic [15:0]        res_gain;
  logic signed [15:0] id_min;
  logic [15:0]        id_step;
  logic signed [15:0] iq_min;
  logic [15:0]        iq_step;
  logic [15:0]        tolerance;
  logic [15:0]        det_floor;
  logic signed [23:0] init_flux_d;
  logic signed [23:0] init_flux_q;
  logic [18:0]        init_est_d;
  logic [19:0]        init_est_q;
  logic               table_request;
  logic               table_write;
  logic [10:0]        table_address;
  logic [31:0]        table_write_data;
  logic [31:0]        table_read_data;
  logic               table_ack;

  // sequencer
  logic        running;
  logic        step_busy;
  logic        step_start;
  logic        load_initial;
  logic [47:0] voltage_word;
  logic [31:0] angle_word;
  logic [1:0]  last_iterations;
  logic [6:0]  last_step_cycles;
  logic [4:0]  last_max_iteration_cycles;
  logic        last_converged;
  logic        count_step;
  logic        count_voltage_underrun;
  logic        count_angle_underrun;
  logic        count_overrun;
  logic        count_result_drop;
  logic        count_det_skip;
  logic        count_clamp;
  logic        count_nonconverged;

  // datapath
  logic signed [15:0] basis [0:10];
  logic signed [15:0] cos_theta;
  logic signed [15:0] sin_theta;
  logic signed [23:0] flux_d;
  logic signed [23:0] flux_q;
  logic [18:0]        estimate_d;
  logic [19:0]        estimate_q;
  logic signed [23:0] torque;
  logic               torque_valid;
  logic               torque_pass_start;
  logic [1:0]         iterations;
  logic               converged;
  logic [4:0]         max_iteration_cycles;
  logic               det_skip_event;
  logic               clamp_event;
  logic               nonconverged_event;
  logic [71:0]        result_word;
  logic               result_load;

  // fetch and lanes
  logic               fetch_enable;
  logic [2:0]         fetch_cell_d;
  logic [3:0]         fetch_cell_q;
  logic [3:0]         fetch_word;
  logic [31:0]        coefficient [0:3];
  logic               mac_load;
  logic               mac_start;
  logic               mac_torque;
  logic               mac_direct;
  logic [3:0]         mac_word;
  logic signed [39:0] lane_sum [0:LANE_SUMS-1];

  // The flow stitches the nine chains after placement and drives these then.
  assign scan_out = '0;

  // reset synchronisers
  mme_reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(rst_core_n)
  );

  mme_reset_sync u_reset_sync_apb (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(rst_apb_n)
  );

  // root clock gates
  mme_clock_gate u_clock_gate_datapath (
    .clk(clk),
    .enable(datapath_clock_en),
    .test_enable(scan_enable),
    .gated_clk(clk_datapath)
  );

  mme_clock_gate u_clock_gate_store (
    .clk(clk),
    .enable(store_clock_en),
    .test_enable(scan_enable),
    .gated_clk(clk_store)
  );

  // APB and crossing
  mme_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_apb_n(rst_apb_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .apb_start(apb_start),
    .apb_write(apb_write),
    .apb_address(apb_address),
    .apb_write_data(apb_write_data),
    .apb_busy(apb_busy),
    .apb_idle(apb_idle),
    .apb_done(apb_done),
    .apb_error(apb_error),
    .apb_read_data(apb_read_data),
    .core_ready(core_ready),
    .core_known(core_known)
  );

  mme_bus_bridge u_bus_bridge (
    .pclk(pclk),
    .rst_apb_n(rst_apb_n),
    .apb_start(apb_start),
    .apb_write(apb_write),
    .apb_address(apb_address),
    .apb_write_data(apb_write_data),
    .apb_busy(apb_busy),
    .apb_idle(apb_idle),
    .apb_done(apb_done),
    .apb_error(apb_error),
    .apb_read_data(apb_read_data),
    .core_ready(core_ready),
    .core_known(core_known),
    .clk(clk),
    .rst_core_n(rst_core_n),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_read_data(bus_read_data)
  );

  // registers
  mme_regs u_regs (
    .clk(clk),
    .rst_n(rst_core_n),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_read_data(bus_read_data),
    .running(running),
    .step_busy(step_busy),
    .last_iterations(last_iterations),
    .last_step_cycles(last_step_cycles),
    .last_max_iteration_cycles(last_max_iteration_cycles),
    .last_converged(last_converged),
    .count_step(count_step),
    .count_voltage_underrun(count_voltage_underrun),
    .count_angle_underrun(count_angle_underrun),
    .count_overrun(count_overrun),
    .count_result_drop(count_result_drop),
    .count_det_skip(count_det_skip),
    .count_clamp(count_clamp),
    .count_nonconverged(count_nonconverged),
    .flux_d(flux_d),
    .flux_q(flux_q),
    .estimate_d(estimate_d),
    .estimate_q(estimate_q),
    .run(run),
    .volt_gain(volt_gain),
    .res_gain(res_gain),
    .id_min(id_min),
    .id_step(id_step),
    .iq_min(iq_min),
    .iq_step(iq_step),
    .tolerance(tolerance),
    .det_floor(det_floor),
    .init_flux_d(init_flux_d),
    .init_flux_q(init_flux_q),
    .init_est_d(init_est_d),
    .init_est_q(init_est_q),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .table_ack(table_ack)
  );

  // step sequencer, streams and result register
  mme_control u_control (
    .clk(clk),
    .rst_n(rst_core_n),
    .step_trigger(step_trigger),
    .run(run),
    .voltage_valid(voltage_valid),
    .voltage_data(voltage_data),
    .voltage_ready(voltage_ready),
    .angle_valid(angle_valid),
    .angle_data(angle_data),
    .angle_ready(angle_ready),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .step_start(step_start),
    .load_initial(load_initial),
    .voltage_word(voltage_word),
    .angle_word(angle_word),
    .datapath_clock_en(datapath_clock_en),
    .table_request(table_request),
    .store_clock_en(store_clock_en),
    .result_word(result_word),
    .result_load(result_load),
    .iterations(iterations),
    .converged(converged),
    .max_iteration_cycles(max_iteration_cycles),
    .det_skip_event(det_skip_event),
    .clamp_event(clamp_event),
    .nonconverged_event(nonconverged_event),
    .running(running),
    .step_busy(step_busy),
    .last_iterations(last_iterations),
    .last_step_cycles(last_step_cycles),
    .last_max_iteration_cycles(last_max_iteration_cycles),
    .last_converged(last_converged),
    .count_step(count_step),
    .count_voltage_underrun(count_voltage_underrun),
    .count_angle_underrun(count_angle_underrun),
    .count_overrun(count_overrun),
    .count_result_drop(count_result_drop),
    .count_det_skip(count_det_skip),
    .count_clamp(count_clamp),
    .count_nonconverged(count_nonconverged)
  );

  // datapath branch
  mme_basis u_basis (
    .clk(clk_datapath),
    .rst_n(rst_core_n),
    .step_start(step_start),
    .theta(angle_word[15:0]),
    .basis(basis),
    .cos_theta(cos_theta),
    .sin_theta(sin_theta)
  );

  mme_front_end u_front_end (
    .clk(clk_datapath),
    .rst_n(rst_core_n),
    .step_start(step_start),
    .load_initial(load_initial),
    .voltage_word(voltage_word),
    .angle_word(angle_word),
    .cos_theta(cos_theta),
    .sin_theta(sin_theta),
    .volt_gain(volt_gain),
    .res_gain(res_gain),
    .id_min(id_min),
    .iq_min(iq_min),
    .id_step(id_step),
    .iq_step(iq_step),
    .init_flux_d(init_flux_d),
    .init_flux_q(init_flux_q),
    .estimate_d(estimate_d),
    .estimate_q(estimate_q),
    .flux_d(flux_d),
    .flux_q(flux_q)
  );

  mme_newton u_newton (
    .clk(clk_datapath),
    .rst_n(rst_core_n),
    .step_start(step_start),
    .load_initial(load_initial),
    .init_est_d(init_est_d),
    .init_est_q(init_est_q),
    .tolerance(tolerance),
    .det_floor(det_floor),
    .flux_target_d(flux_d),
    .flux_target_q(flux_q),
    .estimate_d(estimate_d),
    .estimate_q(estimate_q),
    .torque(torque),
    .torque_valid(torque_valid),
    .torque_pass_start(torque_pass_start),
    .iterations(iterations),
    .converged(converged),
    .max_iteration_cycles(max_iteration_cycles),
    .det_skip_event(det_skip_event),
    .clamp_event(clamp_event),
    .nonconverged_event(nonconverged_event),
    .fetch_enable(fetch_enable),
    .fetch_cell_d(fetch_cell_d),
    .fetch_cell_q(fetch_cell_q),
    .fetch_word(fetch_word),
    .mac_load(mac_load),
    .mac_start(mac_start),
    .mac_torque(mac_torque),
    .mac_direct(mac_direct),
    .mac_word(mac_word),
    .lane_sum(lane_sum)
  );

  mme_lane_array u_lane_array (
    .clk(clk_datapath),
    .rst_n(rst_core_n),
    .basis(basis),
    .mac_load(mac_load),
    .mac_start(mac_start),
    .mac_torque(mac_torque),
    .mac_direct(mac_direct),
    .mac_word(mac_word),
    .coefficient(coefficient),
    .lane_sum(lane_sum)
  );

  mme_output u_output (
    .clk(clk_datapath),
    .rst_n(rst_core_n),
    .estimate_d(estimate_d),
    .estimate_q(estimate_q),
    .torque(torque),
    .torque_valid(torque_valid),
    .cos_theta(cos_theta),
    .sin_theta(sin_theta),
    .id_min(id_min),
    .iq_min(iq_min),
    .id_step(id_step),
    .iq_step(iq_step),
    .torque_pass_start(torque_pass_start),
    .result_word(result_word),
    .result_load(result_load)
  );

  // store branch
  mme_coef_store u_coef_store (
    .clk(clk_store),
    .rst_n(rst_core_n),
    .fetch_enable(fetch_enable),
    .fetch_cell_d(fetch_cell_d),
    .fetch_cell_q(fetch_cell_q),
    .fetch_word(fetch_word),
    .coefficient(coefficient),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .table_ack(table_ack)
  );

endmodule
