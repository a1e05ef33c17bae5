// Register map, event counters and the table port toward the coefficient store.
// The bridge presents one access at a time. A register access is decoded, checked and answered in the cycle
// of its request. A table access raises table_request and holds address and data until the store returns
// table_ack, which also answers the bridge.
module mme_regs (
  input  logic               clk,
  input  logic               rst_n,

  // bridge
  input  logic               bus_request,
  input  logic               bus_write,
  input  logic [13:0]        bus_address,
  input  logic [31:0]        bus_write_data,
  output logic               bus_done,
  output logic               bus_error,
  output logic [31:0]        bus_read_data,

  // status
  input  logic               running,
  input  logic               step_busy,
  input  logic [1:0]         last_iterations,
  input  logic [6:0]         last_step_cycles,
  input  logic [4:0]         last_max_iteration_cycles,
  input  logic               last_converged,

  // events
  input  logic               count_step,
  input  logic               count_voltage_underrun,
  input  logic               count_angle_underrun,
  input  logic               count_overrun,
  input  logic               count_result_drop,
  input  logic               count_det_skip,
  input  logic               count_clamp,
  input  logic               count_nonconverged,

  // state
  input  logic signed [23:0] flux_d,
  input  logic signed [23:0] flux_q,
  input  logic [18:0]        estimate_d,
  input  logic [19:0]        estimate_q,

  // parameters
  output logic               run,
  output logic [15:0]        volt_gain,
  output logic [15:0]        res_gain,
  output logic signed [15:0] id_min,
  output logic [15:0]        id_step,
  output logic signed [15:0] iq_min,
  output logic [15:0]        iq_step,
  output logic [15:0]        tolerance,
  output logic [15:0]        det_floor,
  output logic signed [23:0] init_flux_d,
  output logic signed [23:0] init_flux_q,
  output logic [18:0]        init_est_d,
  output logic [19:0]        init_est_q,

  // table
  output logic               table_request,
  output logic               table_write,
  output logic [10:0]        table_address,
  output logic [31:0]        table_write_data,
  input  logic [31:0]        table_read_data,
  input  logic               table_ack
);

  localparam int COUNTERS = 8;

  // word index within 0x000 to 0x07C
  localparam logic [4:0] INDEX_CONTROL = 5'd0;
  localparam logic [4:0] INDEX_STATUS = 5'd1;
  localparam logic [4:0] INDEX_VOLT_GAIN = 5'd2;
  localparam logic [4:0] INDEX_RES_GAIN = 5'd3;
  localparam logic [4:0] INDEX_ID_MIN = 5'd4;
  localparam logic [4:0] INDEX_ID_STEP = 5'd5;
  localparam logic [4:0] INDEX_IQ_MIN = 5'd6;
  localparam logic [4:0] INDEX_IQ_STEP = 5'd7;
  localparam logic [4:0] INDEX_TOLERANCE = 5'd8;
  localparam logic [4:0] INDEX_DET_FLOOR = 5'd9;
  localparam logic [4:0] INDEX_INIT_FLUX_D = 5'd10;
  localparam logic [4:0] INDEX_INIT_FLUX_Q = 5'd11;
  localparam logic [4:0] INDEX_INIT_EST_D = 5'd12;
  localparam logic [4:0] INDEX_INIT_EST_Q = 5'd13;
  localparam logic [4:0] INDEX_FLUX_D = 5'd24;
  localparam logic [4:0] INDEX_FLUX_Q = 5'd25;
  localparam logic [4:0] INDEX_EST_D = 5'd26;
  localparam logic [4:0] INDEX_EST_Q = 5'd27;

  logic [4:0]  index;
  logic        aligned;
  logic        table_select;
  logic        register_space;
  logic        mapped;
  logic        read_only;
  logic        control_select;
  logic        counter_select;
  logic        error;
  logic        table_go;
  logic        register_write;
  logic [31:0] register_value;

  logic [15:0]          counter [COUNTERS];
  logic [COUNTERS-1:0]  counter_event;
  logic [COUNTERS-1:0]  counter_clear;

  // decode
  assign index = bus_address[6:2];
  assign aligned = bus_address[1:0] == 2'b00;
  assign table_select = bus_address[13];
  assign register_space = bus_address[13:7] == 7'd0;
  assign control_select = index == INDEX_CONTROL;
  assign counter_select = index[4:3] == 2'b10;

  always_comb begin
    mapped = table_select;
    read_only = 1'b0;
    register_value = '0;
    if (register_space) begin
      mapped = 1'b1;
      case (index)
        INDEX_CONTROL: register_value = {31'd0, run};
        INDEX_STATUS: begin
          read_only = 1'b1;
          register_value = {14'd0, table_request, last_converged, last_max_iteration_cycles, last_step_cycles,
                            last_iterations, step_busy, running};
        end
        INDEX_VOLT_GAIN: register_value = {16'd0, volt_gain};
        INDEX_RES_GAIN: register_value = {16'd0, res_gain};
        INDEX_ID_MIN: register_value = {16'd0, id_min};
        INDEX_ID_STEP: register_value = {16'd0, id_step};
        INDEX_IQ_MIN: register_value = {16'd0, iq_min};
        INDEX_IQ_STEP: register_value = {16'd0, iq_step};
        INDEX_TOLERANCE: register_value = {16'd0, tolerance};
        INDEX_DET_FLOOR: register_value = {16'd0, det_floor};
        INDEX_INIT_FLUX_D: register_value = {8'd0, init_flux_d};
        INDEX_INIT_FLUX_Q: register_value = {8'd0, init_flux_q};
        INDEX_INIT_EST_D: register_value = {13'd0, init_est_d};
        INDEX_INIT_EST_Q: register_value = {12'd0, init_est_q};
        5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23: register_value = {16'd0, counter[index[2:0]]};
        INDEX_FLUX_D: begin
          read_only = 1'b1;
          register_value = {{8{flux_d[23]}}, flux_d};
        end
        INDEX_FLUX_Q: begin
          read_only = 1'b1;
          register_value = {{8{flux_q[23]}}, flux_q};
        end
        INDEX_EST_D: begin
          read_only = 1'b1;
          register_value = {13'd0, estimate_d};
        end
        INDEX_EST_Q: begin
          read_only = 1'b1;
          register_value = {12'd0, estimate_q};
        end
        default: mapped = 1'b0;
      endcase
    end
  end

  // error rules
  // While running only reads of registers and writes of CONTROL go through, because port 0 of the macros
  // belongs to the fetch and parameters must not move under a step.
  assign error = !aligned || !mapped || (bus_write && read_only)
              || (running && (table_select || (bus_write && !control_select)));

  assign table_go = bus_request && table_select && !error;
  assign register_write = bus_request && bus_write && !table_select && !error;

  // response
  assign bus_done = (bus_request && !table_go) || (table_request && table_ack);
  assign bus_error = error;

  always_comb begin
    if (bus_write) begin
      bus_read_data = '0;
    end else if (table_request) begin
      bus_read_data = table_read_data;
    end else if (error) begin
      bus_read_data = '0;
    end else begin
      bus_read_data = register_value;
    end
  end

  // parameter registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      volt_gain <= '0;
      res_gain <= '0;
      id_min <= '0;
      id_step <= '0;
      iq_min <= '0;
      iq_step <= '0;
      tolerance <= '0;
      det_floor <= '0;
      init_flux_d <= '0;
      init_flux_q <= '0;
      init_est_d <= '0;
      init_est_q <= '0;
    end else if (register_write) begin
      case (index)
        INDEX_CONTROL: run <= bus_write_data[0];
        INDEX_VOLT_GAIN: volt_gain <= bus_write_data[15:0];
        INDEX_RES_GAIN: res_gain <= bus_write_data[15:0];
        INDEX_ID_MIN: id_min <= bus_write_data[15:0];
        INDEX_ID_STEP: id_step <= bus_write_data[15:0];
        INDEX_IQ_MIN: iq_min <= bus_write_data[15:0];
        INDEX_IQ_STEP: iq_step <= bus_write_data[15:0];
        INDEX_TOLERANCE: tolerance <= bus_write_data[15:0];
        INDEX_DET_FLOOR: det_floor <= bus_write_data[15:0];
        INDEX_INIT_FLUX_D: init_flux_d <= bus_write_data[23:0];
        INDEX_INIT_FLUX_Q: init_flux_q <= bus_write_data[23:0];
        INDEX_INIT_EST_D: init_est_d <= bus_write_data[18:0];
        INDEX_INIT_EST_Q: init_est_q <= bus_write_data[19:0];
        default: ;
      endcase
    end
  end

  // counters in address order from STEP_COUNT
  assign counter_event = {count_nonconverged, count_clamp, count_det_skip, count_result_drop, count_overrun,
                          count_angle_underrun, count_voltage_underrun, count_step};

  for (genvar number = 0; number < COUNTERS; number++) begin : g_counter
    assign counter_clear[number] = register_write && counter_select && index[2:0] == 3'(number);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[number] <= '0;
      end else if (counter_clear[number]) begin
        counter[number] <= '0;
      end else if (counter_event[number] && counter[number] != 16'hFFFF) begin
        counter[number] <= counter[number] + 16'd1;
      end
    end
  end

  // table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
    end else if (table_go) begin
      table_request <= 1'b1;
      table_write <= bus_write;
    end else if (table_ack) begin
      table_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_go) begin
      table_address <= bus_address[12:2];
      table_write_data <= bus_write_data;
    end
  end

endmodule
