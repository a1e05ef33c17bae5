// Self-checking top-level testbench of mme_engine, one run per +test=NAME
`timescale 1ns / 1ps

module mme_engine_tb;

  localparam int LANES = mme_pkg::LANES;
  localparam int STEP_LIMIT = 4096;
  localparam int TABLE_WORDS = 2048;
  localparam int REG_LIMIT = 256;
  localparam real PCLK_PERIOD = 25.0;
  localparam int ERROR_LIMIT = 20;
  localparam int APB_TIMEOUT = 400;

  // step length, and the bounds, which scale by 8 / LANES below eight lanes
  localparam int ITERATION_CYCLES = LANES == 6 ? 24 : LANES == 7 ? 22 : 20;
  localparam int STEP_OVERHEAD = LANES == 6 ? 15 : LANES == 7 ? 14 : 13;
  localparam int STEP_BOUND = 80 * 8 / LANES;
  localparam int ITERATION_BOUND = 20 * 8 / LANES;
  localparam int STEP_PERIOD = STEP_BOUND;

  localparam int RUN_HALTED = 0;
  localparam int RUN_ACTIVE = 1;
  localparam int RUN_CHANGING = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE = 3;
  localparam int READY_SCHEDULE = 4;

  localparam logic [13:0] CONTROL = 14'h000;
  localparam logic [13:0] STATUS = 14'h004;
  localparam logic [13:0] VOLT_GAIN = 14'h008;
  localparam logic [13:0] ID_MIN = 14'h010;
  localparam logic [13:0] TOLERANCE = 14'h020;
  localparam logic [13:0] INIT_EST_Q = 14'h034;
  localparam logic [13:0] STEP_COUNT = 14'h040;
  localparam logic [13:0] VOLTAGE_UNDERRUNS = 14'h044;
  localparam logic [13:0] ANGLE_UNDERRUNS = 14'h048;
  localparam logic [13:0] OVERRUNS = 14'h04C;
  localparam logic [13:0] RESULT_DROPS = 14'h050;
  localparam logic [13:0] DET_SKIPS = 14'h054;
  localparam logic [13:0] CLAMPS = 14'h058;
  localparam logic [13:0] NONCONVERGED = 14'h05C;
  localparam logic [13:0] FLUX_D = 14'h060;
  localparam logic [13:0] FLUX_Q = 14'h064;
  localparam logic [13:0] EST_D = 14'h068;
  localparam logic [13:0] EST_Q = 14'h06C;
  localparam logic [13:0] TABLE_BASE = 14'h2000;

  // run selection
  string test_name = "";
  real clk_period = 12.5;
  real pclk_offset = 3.3;
  real reset_ns = 100.0;
  real watchdog_ns = 0.0;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic voltage_valid = 1'b0;
  logic voltage_ready;
  logic [47:0] voltage_data = '0;
  logic angle_valid = 1'b0;
  logic angle_ready;
  logic [31:0] angle_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [71:0] result_data;
  logic step_trigger = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [13:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mme_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .voltage_valid(voltage_valid),
    .voltage_ready(voltage_ready),
    .voltage_data(voltage_data),
    .angle_valid(angle_valid),
    .angle_ready(angle_ready),
    .angle_data(angle_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .step_trigger(step_trigger),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // clocks and watchdog

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", clk_period));
    reset_ns = (4.0 * clk_period > 4.0 * PCLK_PERIOD) ? 4.0 * clk_period : 4.0 * PCLK_PERIOD;
    case (test_name)
      "workload": begin pclk_offset = 3.3; watchdog_ns = 3.0e6; end
      "halted": begin pclk_offset = 7.9; watchdog_ns = 3.0e6; end
      "table": begin pclk_offset = 11.1; watchdog_ns = 4.0e6; end
      "apb_errors": begin pclk_offset = 4.7; watchdog_ns = 2.0e6; end
      "streams": begin pclk_offset = 9.6; watchdog_ns = 3.0e6; end
      "newton": begin pclk_offset = 1.9; watchdog_ns = 4.0e6; end
      "resets": begin pclk_offset = 5.4; watchdog_ns = 6.0e6; end
      "initial_state": begin pclk_offset = 6.2; watchdog_ns = 2.0e6; end
      "registers": begin pclk_offset = 8.3; watchdog_ns = 3.0e6; end
      "staggered_release": begin pclk_offset = 3.7; watchdog_ns = 1.0e6; end
      default: begin pclk_offset = 3.3; watchdog_ns = 1.0e5; end
    endcase
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1;
    #(pclk_offset - 1.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #1;
    #(watchdog_ns);
    $display("BENCH ERROR %0.1f ns: watchdog expired in run %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // failures and named checks

  int error_count = 0;
  int finding_failures [0:8];
  bit finding_covered [0:8];
  string finding_names [0:8];

  initial begin
    for (int n = 0; n <= 8; n++) begin
      finding_failures[n] = 0;
      finding_covered[n] = 1'b0;
      finding_names[n] = "";
    end
    finding_names[1] = "result taken once";
    finding_names[2] = "corners of every cell parity";
    finding_names[3] = "grid edge clamp";
    finding_names[4] = "trigger without words";
    finding_names[6] = "torque bit-exact";
    finding_names[7] = "one-sided reset";
    finding_names[8] = "table access refused while running";
  end

  task automatic finish_run();
    for (int n = 1; n <= 8; n++) begin
      if (finding_covered[n]) begin
        if (finding_failures[n] == 0) $display("CHECK R%0d %s: ok", n, finding_names[n]);
        else $display("CHECK R%0d %s: FAIL (%0d)", n, finding_names[n], finding_failures[n]);
      end
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  function automatic void fail(int finding, string message);
    error_count++;
    finding_failures[finding]++;
    $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH ERROR: stopping after %0d errors", error_count);
      for (int n = 1; n <= 8; n++) begin
        if (finding_covered[n] && finding_failures[n] != 0) $display("CHECK R%0d %s: FAIL (%0d)", n, finding_names[n], finding_failures[n]);
      end
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // case vectors

  logic [159:0] step_vectors [0:STEP_LIMIT-1];
  logic [159:0] step_probe [0:STEP_LIMIT-1];
  logic [31:0] table_vectors [0:TABLE_WORDS-1];
  logic [31:0] table_probe [0:TABLE_WORDS-1];
  logic [47:0] reg_vectors [0:REG_LIMIT-1];
  logic [47:0] reg_probe [0:REG_LIMIT-1];
  logic [87:0] state_vectors [0:STEP_LIMIT-1];
  logic [87:0] state_probe [0:STEP_LIMIT-1];
  int step_total = 0;
  int reg_total = 0;
  bit state_known = 1'b0;
  string case_name = "";

  // Each file is read twice into arrays prefilled with different values, so
  // an entry the file does not supply shows up as a difference.
  task automatic read_case(string name, string root = "tests/cases/", bit with_state = 1'b0);
    string folder;
    int present;
    int errors_before;
    folder = {root, name, "/"};
    case_name = name;
    errors_before = error_count;

    for (int n = 0; n < STEP_LIMIT; n++) begin
      step_vectors[n] = '0;
      step_probe[n] = '1;
    end
    $readmemh({folder, "steps.hex"}, step_vectors);
    $readmemh({folder, "steps.hex"}, step_probe);
    step_total = 0;
    while (step_total < STEP_LIMIT && step_vectors[step_total] == step_probe[step_total]) step_total++;
    for (int n = step_total; n < STEP_LIMIT; n++) begin
      if (step_vectors[n] == step_probe[n]) begin
        fail(0, $sformatf("%ssteps.hex: entry %0d follows a gap", folder, n));
        break;
      end
    end
    if (step_total == 0) fail(0, $sformatf("%ssteps.hex: no steps read", folder));
    for (int n = 0; n < step_total; n++) begin
      if (step_vectors[n][159] || step_vectors[n][153:152] == 2'd0) begin
        fail(0, $sformatf("%ssteps.hex: step %0d has reserved bit or zero iterations", folder, n));
        break;
      end
    end

    for (int n = 0; n < TABLE_WORDS; n++) begin
      table_vectors[n] = '0;
      table_probe[n] = '1;
    end
    $readmemh({folder, "table.hex"}, table_vectors);
    $readmemh({folder, "table.hex"}, table_probe);
    present = 0;
    for (int n = 0; n < TABLE_WORDS; n++) if (table_vectors[n] == table_probe[n]) present++;
    if (present != TABLE_WORDS) fail(0, $sformatf("%stable.hex: %0d of %0d words read", folder, present, TABLE_WORDS));

    for (int n = 0; n < REG_LIMIT; n++) begin
      reg_vectors[n] = '0;
      reg_probe[n] = '1;
    end
    $readmemh({folder, "regs.hex"}, reg_vectors);
    $readmemh({folder, "regs.hex"}, reg_probe);
    reg_total = -1;
    for (int n = 0; n < REG_LIMIT; n++) begin
      if (reg_vectors[n] != reg_probe[n]) break;
      if (reg_vectors[n] == 48'hFFFF_0000_0000) begin
        reg_total = n;
        break;
      end
    end
    if (reg_total < 0) begin
      fail(0, $sformatf("%sregs.hex: no end marker", folder));
      reg_total = 0;
    end

    // state after each step, {EST_Q, EST_D, FLUX_Q, FLUX_D}, in the solver folders only
    state_known = with_state;
    if (with_state) begin
      for (int n = 0; n < STEP_LIMIT; n++) begin
        state_vectors[n] = '0;
        state_probe[n] = '1;
      end
      $readmemh({folder, "state.hex"}, state_vectors);
      $readmemh({folder, "state.hex"}, state_probe);
      present = 0;
      while (present < step_total && state_vectors[present] == state_probe[present]) present++;
      if (present != step_total) fail(0, $sformatf("%sstate.hex: %0d of %0d steps read", folder, present, step_total));
    end

    $display("case %s: %0d steps, %0d register writes", name, step_total, reg_total);
    if (error_count != errors_before) finish_run();
  endtask

  // edges from E0 to the one that loads the result
  function automatic int step_cycles(int iterations);
    return ITERATION_CYCLES * iterations + STEP_OVERHEAD;
  endfunction

  function automatic int vector_iterations(int index);
    return int'(step_vectors[index][153:152]);
  endfunction

  // ---------------------------------------------------------------------------
  // register map

  function automatic logic [31:0] writable_bits(int index);
    case (index)
      0: return 32'h0000_0001;
      2, 3, 4, 5, 6, 7, 8, 9: return 32'h0000_FFFF;
      10, 11: return 32'h00FF_FFFF;
      12: return 32'h0007_FFFF;
      13: return 32'h000F_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_rw(int index);
    return index == 0 || (index >= 2 && index <= 13);
  endfunction

  function automatic bit is_counter(int index);
    return index >= 16 && index <= 23;
  endfunction

  function automatic bit is_state(int index);
    return index >= 24 && index <= 27;
  endfunction

  function automatic bit is_table(logic [13:0] address);
    return address >= TABLE_BASE;
  endfunction

  function automatic bit is_mapped(logic [13:0] address);
    int index;
    if (address[1:0] != 2'b00) return 1'b0;
    if (is_table(address)) return 1'b1;
    if (address >= 14'h070) return 1'b0;
    index = int'(address >> 2);
    return is_rw(index) || index == 1 || is_counter(index) || is_state(index);
  endfunction

  // ---------------------------------------------------------------------------
  // clock domain drivers

  logic voltage_pending = 1'b0;
  logic angle_pending = 1'b0;
  logic trigger_pending = 1'b0;
  logic voltage_flight = 1'b0;
  logic angle_flight = 1'b0;
  logic [47:0] voltage_next = '0;
  logic [31:0] angle_next = '0;
  int ready_mode = READY_HIGH;
  int ready_pulses = 0;
  int ready_edge = 0;
  logic trigger_hold = 1'b0;

  // Stream data is randomised whenever valid is low so that a capture without
  // valid shows up as a wrong result.
  always @(posedge clk) begin
    #1;
    voltage_valid = voltage_pending;
    voltage_data = voltage_pending ? voltage_next : {$urandom(), $urandom()};
    angle_valid = angle_pending;
    angle_data = angle_pending ? angle_next : $urandom();
    step_trigger = trigger_pending || trigger_hold;
    trigger_pending = 1'b0;
    case (ready_mode)
      READY_LOW: result_ready = 1'b0;
      READY_HIGH: result_ready = 1'b1;
      READY_RANDOM: result_ready = 1'($urandom_range(0, 1));
      // edge_index still names the edge before this one
      READY_SCHEDULE: result_ready = edge_index + 2 == ready_edge;
      default: begin
        result_ready = ready_pulses > 0;
        if (ready_pulses > 0) ready_pulses--;
      end
    endcase
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Nothing held and nothing on its way to the holding register.
  function automatic bit voltage_free();
    return !model_voltage_full && !voltage_pending && !voltage_flight;
  endfunction

  function automatic bit angle_free();
    return !model_angle_full && !angle_pending && !angle_flight;
  endfunction

  task automatic push_voltage(logic [47:0] word);
    voltage_next = word;
    voltage_pending = 1'b1;
  endtask

  task automatic push_angle(logic [31:0] word);
    angle_next = word;
    angle_pending = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // core model, evaluated at each falling clk edge for the rising edge before

  localparam int CORE_OFF = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_RELEASE = 2;
  localparam int CORE_ON = 3;

  int core_phase = CORE_OFF;
  int release_edges = 0;
  logic release_slack = 1'b0;
  logic core_reset_event = 1'b0;
  int edge_index = 0;
  bit edge_checked = 1'b0;
  bit edge_in_step = 1'b0;

  logic in_trigger = 1'b0;
  logic in_voltage_valid = 1'b0;
  logic in_angle_valid = 1'b0;
  logic in_result_ready = 1'b0;
  logic [47:0] in_voltage_data = '0;
  logic [31:0] in_angle_data = '0;

  int run_state = RUN_HALTED;
  logic model_voltage_full = 1'b0;
  logic model_angle_full = 1'b0;
  logic [47:0] model_voltage_word = '0;
  logic [31:0] model_angle_word = '0;
  logic model_busy = 1'b0;
  int model_cycle = 0;
  int model_target = 0;
  int model_vector = 0;
  logic model_loose = 1'b0;
  logic model_result_valid = 1'b0;
  logic [71:0] model_result = '0;
  logic dut_result_valid_before = 1'b0;

  int vector_next = 0;
  int last_start_edge = 0;
  bit steps_abort = 1'b0;
  logic next_loose = 1'b0;
  int accept_count = 0;
  int complete_count = 0;
  int load_count = 0;
  int transfer_count = 0;
  int halted_transfers = 0;
  int handover_count = 0;
  int port_rises = 0;

  int count_steps = 0;
  int count_voltage_underruns = 0;
  int count_angle_underruns = 0;
  int count_overruns = 0;
  int count_drops = 0;
  int count_skips = 0;
  int count_nonconverged = 0;
  int count_clamp_low = 0;
  int count_clamp_high = 0;
  bit counters_known = 1'b1;

  logic status_known = 1'b1;
  int last_iterations = 0;
  logic last_converged = 1'b0;
  bit any_step = 1'b0;

  // per-completion record for STATUS reads while running
  int completion_vector [0:STEP_LIMIT-1];
  logic completion_loose [0:STEP_LIMIT-1];

  // latency measurement on the dut's own result_valid
  bit measure_latency = 1'b0;
  int start_edges [$];
  int start_vectors [$];
  int max_step_cycles = 0;
  int max_iteration_cycles = 0;
  int status_max_iteration = 0;

  // core reset events
  int core_resets = 0;
  real core_assert_ns = 0.0;
  real core_release_ns = 0.0;

  always @(negedge rst_n) begin
    core_reset_event = 1'b1;
    core_resets++;
    core_assert_ns = $realtime;
  end
  always @(posedge rst_n) core_release_ns = $realtime;

  function automatic void model_clear();
    model_voltage_full = 1'b0;
    model_angle_full = 1'b0;
    model_busy = 1'b0;
    model_cycle = 0;
    model_result_valid = 1'b0;
    model_result = '0;
    run_state = RUN_HALTED;
    count_steps = 0;
    count_voltage_underruns = 0;
    count_angle_underruns = 0;
    count_overruns = 0;
    count_drops = 0;
    count_skips = 0;
    count_nonconverged = 0;
    count_clamp_low = 0;
    count_clamp_high = 0;
    counters_known = 1'b1;
    status_known = 1'b1;
    last_iterations = 0;
    last_converged = 1'b0;
    any_step = 1'b0;
    start_edges.delete();
    start_vectors.delete();
  endfunction

  function automatic void check_quiet_outputs(string when);
    if (voltage_ready !== 1'b0 || angle_ready !== 1'b0) fail(0, $sformatf("stream ready high %s", when));
    if (result_valid !== 1'b0) fail(1, $sformatf("result_valid high %s", when));
    if (result_data !== 72'h0) fail(0, $sformatf("result_data 0x%018h not cleared %s", result_data, when));
  endfunction

  function automatic string result_text(logic [71:0] word);
    return $sformatf("torque %0d ic %0d ib %0d ia %0d", $signed(word[71:48]), $signed(word[47:32]),
                     $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  function automatic void start_step();
    logic [159:0] vector;
    model_loose = next_loose;
    next_loose = 1'b0;
    model_vector = vector_next;
    if (model_loose) begin
      model_target = 0;
    end else begin
      if (vector_next >= step_total) begin
        fail(0, $sformatf("step accepted beyond the %0d steps of case %s", step_total, case_name));
        vector = '0;
        vector[153:152] = 2'd3;
      end else begin
        vector = step_vectors[vector_next];
      end
      vector_next++;
      model_target = step_cycles(int'(vector[153:152]));
      if (vector[157] != model_voltage_full)
        fail(0, $sformatf("step %0d: voltage holding register %s at E0 (the case expects %s)", model_vector,
             model_voltage_full ? "full" : "empty", vector[157] ? "a word" : "an underrun"));
      else if (model_voltage_full && model_voltage_word != vector[47:0])
        fail(0, $sformatf("step %0d: held voltage word differs from the case", model_vector));
      if (vector[158] != model_angle_full)
        fail(0, $sformatf("step %0d: angle holding register %s at E0 (the case expects %s)", model_vector,
             model_angle_full ? "full" : "empty", vector[158] ? "a word" : "an underrun"));
      else if (model_angle_full && model_angle_word != vector[79:48])
        fail(0, $sformatf("step %0d: held angle word differs from the case", model_vector));
    end
    if (!model_voltage_full) count_voltage_underruns++;
    if (!model_angle_full) count_angle_underruns++;
    model_voltage_full = 1'b0;
    model_angle_full = 1'b0;
    model_busy = 1'b1;
    model_cycle = 0;
    accept_count++;
    last_start_edge = edge_index;
    start_edges.push_back(edge_index);
    start_vectors.push_back(model_loose ? -1 : model_vector);
  endfunction

  // Returns 1 when the result register loads at this edge.
  function automatic bit finish_step(logic [71:0] loose_word);
    logic [159:0] vector;
    bit load;
    vector = step_vectors[model_vector];
    model_busy = 1'b0;
    count_steps++;
    completion_vector[complete_count % STEP_LIMIT] = model_vector;
    completion_loose[complete_count % STEP_LIMIT] = model_loose;
    complete_count++;
    any_step = 1'b1;
    if (model_loose) begin
      counters_known = 1'b0;
      status_known = 1'b0;
    end else begin
      if (vector[154]) count_skips++;
      if (vector[156]) count_nonconverged++;
      if (vector[155]) begin
        count_clamp_low++;
        count_clamp_high += int'(vector[153:152]);
      end
      status_known = 1'b1;
      last_iterations = int'(vector[153:152]);
      last_converged = !vector[154] && !vector[156];
    end
    load = !model_result_valid || in_result_ready;
    if (model_result_valid && in_result_ready) handover_count++;
    if (load) begin
      model_result_valid = 1'b1;
      model_result = model_loose ? loose_word : vector[151:80];
      load_count++;
    end else begin
      count_drops++;
    end
    return load;
  endfunction

  function automatic void evaluate_edge();
    bit accept;
    bit voltage_handshake;
    bit angle_handshake;
    bit load;
    bit valid_before;

    edge_index++;
    edge_checked = 1'b0;
    edge_in_step = 1'b0;

    // reset
    if (core_reset_event || !rst_n) begin
      core_reset_event = 1'b0;
      // An assertion in this very time step may not have reached the flops yet.
      if (core_phase != CORE_OFF && $realtime - core_assert_ns > 0.01) check_quiet_outputs("during rst_n");
      model_clear();
      core_phase = CORE_RESET;
      return;
    end
    if (core_phase == CORE_OFF) return;
    // Ready rises after the third edge that samples rst_n high, or the first
    // in test mode. An edge in the same time step as the release may count
    // either way.
    if (core_phase == CORE_RESET || core_phase == CORE_RELEASE) begin
      int ready_edge_number;
      real edge_time;
      ready_edge_number = test_mode === 1'b1 ? 1 : 3;
      edge_time = $realtime - clk_period / 2.0;
      if (core_phase == CORE_RESET) begin
        core_phase = CORE_RELEASE;
        release_edges = 0;
        release_slack = 1'b0;
      end
      if (edge_time > core_release_ns + 0.01) release_edges++;
      else if (edge_time > core_release_ns - 0.01) release_slack = 1'b1;
      if (result_valid !== 1'b0 || result_data !== 72'h0) fail(1, "result register not clear after rst_n release");
      if (voltage_ready === 1'b1 && angle_ready === 1'b1) begin
        if (release_edges != ready_edge_number && !(release_slack && release_edges == ready_edge_number - 1))
          fail(0, $sformatf("stream ready rose at edge %0d sampling rst_n high, expected edge %0d", release_edges, ready_edge_number));
        core_phase = CORE_ON;
        dut_result_valid_before = 1'b0;
      end else if (voltage_ready !== 1'b0 || angle_ready !== 1'b0) begin
        fail(0, "voltage_ready and angle_ready rose at different edges after rst_n");
        core_phase = CORE_ON;
        model_voltage_full = !voltage_ready;
        model_angle_full = !angle_ready;
      end else if (release_edges >= ready_edge_number) begin
        if (release_edges == ready_edge_number) fail(0, $sformatf("stream ready still low after edge %0d sampling rst_n high", ready_edge_number));
        if (release_edges > 8) begin
          core_phase = CORE_ON;
          model_voltage_full = 1'b1;
          model_angle_full = 1'b1;
        end
      end
      return;
    end

    // step acceptance and overruns
    edge_checked = 1'b1;
    edge_in_step = model_busy;
    if (in_trigger && run_state == RUN_CHANGING && !model_busy) fail(0, "bench fault: trigger at an idle edge while the run state is changing");
    accept = in_trigger && run_state == RUN_ACTIVE && !model_busy;
    if (in_trigger && model_busy) count_overruns++;
    voltage_handshake = in_voltage_valid && !model_voltage_full;
    angle_handshake = in_angle_valid && !model_angle_full;
    valid_before = model_result_valid;
    load = 1'b0;

    if (accept) begin
      start_step();
    end else if (model_busy) begin
      model_cycle++;
      if (model_loose) begin
        if (model_cycle == step_cycles(1) || model_cycle == step_cycles(2) || model_cycle == step_cycles(3)) begin
          if (result_valid === 1'b1 && (!model_result_valid || in_result_ready)) load = finish_step(result_data);
          else if (model_cycle == step_cycles(3)) begin
            fail(4, $sformatf("step without a table or words did not complete at E%0d, E%0d or E%0d", step_cycles(1), step_cycles(2), step_cycles(3)));
            void'(finish_step(result_data));
          end
        end
      end else if (model_cycle == model_target) begin
        load = finish_step(72'h0);
      end
    end

    // result register
    if (valid_before && in_result_ready) begin
      transfer_count++;
      if (run_state == RUN_HALTED) halted_transfers++;
    end
    if (!load && in_result_ready) model_result_valid = 1'b0;

    // holding registers
    if (voltage_handshake) begin
      model_voltage_full = 1'b1;
      model_voltage_word = in_voltage_data;
    end
    if (angle_handshake) begin
      model_angle_full = 1'b1;
      model_angle_word = in_angle_data;
    end

    // compare
    if (voltage_ready !== !model_voltage_full) begin
      fail(0, $sformatf("voltage_ready %b, expected %b (edge %0d)", voltage_ready, !model_voltage_full, edge_index));
      model_voltage_full = !voltage_ready;
    end
    if (angle_ready !== !model_angle_full) begin
      fail(0, $sformatf("angle_ready %b, expected %b (edge %0d)", angle_ready, !model_angle_full, edge_index));
      model_angle_full = !angle_ready;
    end
    if (result_valid !== model_result_valid) begin
      if (load) fail(0, $sformatf("step %0d: result_valid not set at E%0d", model_vector, model_cycle));
      else if (model_busy) fail(0, $sformatf("step %0d: result_valid %b at E%0d, expected %b", model_vector, result_valid, model_cycle, model_result_valid));
      else fail(1, $sformatf("result_valid %b, expected %b (held word, ready %b before the edge)", result_valid, model_result_valid, in_result_ready));
      model_result_valid = result_valid;
    end
    if (result_data !== model_result) begin
      if (load) begin
        fail(model_result[71:48] != result_data[71:48] ? 6 : 0,
             $sformatf("step %0d: result %s, expected %s", model_vector, result_text(result_data), result_text(model_result)));
      end else begin
        fail(1, $sformatf("result_data changed while no result loaded: %s, held %s", result_text(result_data), result_text(model_result)));
      end
      model_result = result_data;
    end

    // latency on the dut's result_valid
    if (measure_latency && result_valid === 1'b1 && (!dut_result_valid_before || in_result_ready)) begin
      if (start_edges.size() == 0) begin
        fail(0, "result_valid rose with no step started");
      end else begin
        int cycles;
        int vector_index;
        cycles = edge_index - start_edges.pop_front();
        vector_index = start_vectors.pop_front();
        if (cycles > max_step_cycles) max_step_cycles = cycles;
        if (vector_index >= 0) begin
          int iterations;
          int per_iteration;
          iterations = vector_iterations(vector_index);
          per_iteration = (cycles - STEP_OVERHEAD + iterations - 1) / iterations;
          if (per_iteration > max_iteration_cycles) max_iteration_cycles = per_iteration;
          if (cycles != step_cycles(iterations)) fail(0, $sformatf("step %0d: %0d cycles from trigger to result_valid, expected %0d (k = %0d)", vector_index, cycles, step_cycles(iterations), iterations));
          if (cycles > STEP_BOUND) fail(0, $sformatf("step %0d: %0d cycles exceeds the %0d-cycle step", vector_index, cycles, STEP_BOUND));
          if (per_iteration > ITERATION_BOUND)
            fail(0, $sformatf("step %0d: %0d cycles an iteration exceeds the %0d-cycle iteration", vector_index, per_iteration, ITERATION_BOUND));
        end
      end
    end
    if (result_valid === 1'b1 && !dut_result_valid_before) port_rises++;
    dut_result_valid_before = result_valid;
  endfunction

  always @(negedge clk) begin
    evaluate_edge();
`ifdef MME_CLOCK_PROBES
    check_gated_clocks();
`endif

    // inputs for the coming edge
    in_trigger = step_trigger;
    in_voltage_valid = voltage_valid;
    in_angle_valid = angle_valid;
    in_result_ready = result_ready;
    in_voltage_data = voltage_data;
    in_angle_data = angle_data;
    voltage_flight = voltage_valid && voltage_ready === 1'b1;
    angle_flight = angle_valid && angle_ready === 1'b1;
    if (voltage_flight) voltage_pending = 1'b0;
    if (angle_flight) angle_pending = 1'b0;
  end

`ifdef MME_CLOCK_PROBES
  // ---------------------------------------------------------------------------
  // gated clock probes

  // Built only with +define+MME_CLOCK_PROBES, because sign-off keeps its bench
  // out of dut and its gate-level and mutant netlists lack these nets. The
  // datapath branch clocks exactly E1 to the result edge of each step, and the
  // store branch only then or during a table access.
  localparam int TABLE_GRACE = 16;

  int datapath_edges = 0;
  int store_edges = 0;
  int datapath_seen = 0;
  int store_seen = 0;
  int table_window = 0;
  int probed_edges = 0;
  int idle_edges = 0;

  always @(posedge dut.clk_datapath) datapath_edges++;
  always @(posedge dut.clk_store) store_edges++;

  function automatic void check_gated_clocks();
    int datapath_count;
    int store_count;
    datapath_count = datapath_edges - datapath_seen;
    store_count = store_edges - store_seen;
    datapath_seen = datapath_edges;
    store_seen = store_edges;
    if (psel === 1'b1 && is_table(paddr)) table_window = TABLE_GRACE;
    else if (table_window > 0) table_window--;
    if (!edge_checked) return;

    probed_edges++;
    if (!edge_in_step && table_window == 0) idle_edges++;
    if (datapath_count != int'(edge_in_step))
      fail(0, $sformatf("clk_datapath %0d edges at edge %0d, expected %0d (step edge E%0d)", datapath_count, edge_index,
           int'(edge_in_step), model_cycle));
    if (store_count > int'(edge_in_step || table_window > 0))
      fail(0, $sformatf("clk_store toggled at edge %0d with no step in progress and no table access", edge_index));
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // APB master and protocol checks

  logic apb_lock = 1'b0;
  logic apb_abort = 1'b0;
  logic apb_armed = 1'b0;
  int apb_cycles_last = 0;
  int apb_cycles_max = 0;

  always @(negedge presetn) apb_abort = 1'b1;

  logic pready_before = 1'b0;

  always @(negedge pclk) begin
    if (apb_armed) begin
      if (!presetn && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0)) fail(7, "pready, pslverr or prdata not 0 during presetn");
      if (presetn && psel && penable && pready === 1'b1 && pslverr === 1'b1 && prdata !== 32'h0)
        fail(0, $sformatf("prdata 0x%08h with pslverr at 0x%04h", prdata, paddr));
      if (pready === 1'b1 && pready_before) fail(0, "pready high for two cycles");
      if (pslverr === 1'b1 && pready !== 1'b1) fail(0, "pslverr without pready");
    end
    pready_before = pready === 1'b1;
  end

  // One process drives the bus. Callers post a request and wait for the
  // reply, which keeps every call site small after Verilator inlines tasks.
  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;

  logic apb_request = 1'b0;
  logic apb_reply = 1'b0;
  int request_kind = ACCESS_RAW;
  logic request_write = 1'b0;
  logic [13:0] request_address = '0;
  logic [31:0] request_data = '0;
  int request_finding = 0;
  logic [31:0] reply_data = '0;
  logic reply_error = 1'b0;
  logic reply_done = 1'b0;

  // The master drops its request at the first falling pclk edge in presetn,
  // as a master on the same reset would, and reports the access not done.
  initial begin : apb_master
    int waits;
    bit expected;
    bit back_to_back;
    back_to_back = 1'b0;
    forever begin
      wait (apb_request != apb_reply);
      expected = request_kind == ACCESS_RAW ? 1'b0 : expect_error(request_write, request_address);
      while (!presetn) @(posedge presetn);
      apb_abort = 1'b0;
      reply_data = '0;
      reply_error = 1'b0;
      reply_done = 1'b0;

      // setup, right after the previous access when one is waiting
      if (!back_to_back) begin
        @(posedge pclk);
        #1;
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : $urandom();

      // access
      @(posedge pclk);
      #1;
      waits = 0;
      if (!apb_abort) begin
        penable = 1'b1;
        forever begin
          @(negedge pclk);
          if (apb_abort) break;
          if (pready === 1'b1) begin
            reply_done = 1'b1;
            reply_data = prdata;
            reply_error = pslverr;
            break;
          end
          waits++;
          if (waits > APB_TIMEOUT) begin
            fail(0, $sformatf("APB %s at 0x%04h: no pready in %0d cycles", request_write ? "write" : "read", request_address, APB_TIMEOUT));
            break;
          end
        end
        if (reply_done) @(posedge pclk);
        #1;
      end
      penable = 1'b0;
      apb_cycles_last = waits + 2;
      if (reply_done && apb_cycles_last > apb_cycles_max) apb_cycles_max = apb_cycles_last;

      if (request_kind == ACCESS_WRITE) finish_write(expected);
      else if (request_kind == ACCESS_READ) finish_read(expected);
      apb_reply = apb_request;

      // A caller that posts its next access now gets a setup phase in the
      // first cycle after this one ended; otherwise the idle bus carries noise.
      #1;
      back_to_back = reply_done && presetn && apb_request != apb_reply;
      if (!back_to_back) begin
        psel = 1'b0;
        pwrite = 1'($urandom_range(0, 1));
        paddr = 14'($urandom());
        pwdata = $urandom();
      end
    end
  end

  task automatic apb_call(int kind, logic write, logic [13:0] address, logic [31:0] data, int finding);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_finding = finding;
    apb_request = !apb_request;
    wait (apb_reply == apb_request);
    apb_lock = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic done);
    apb_call(ACCESS_RAW, write, address, data, 0);
    read_data = reply_data;
    error = reply_error;
    done = reply_done;
  endtask

  // ---------------------------------------------------------------------------
  // checked register and table access

  logic [31:0] table_shadow [0:TABLE_WORDS-1];
  logic [31:0] reg_shadow [0:31];

  task automatic clear_reg_shadow();
    for (int n = 0; n < 32; n++) reg_shadow[n] = '0;
  endtask

  function automatic bit expect_error(logic write, logic [13:0] address);
    int index;
    if (!is_mapped(address)) return 1'b1;
    if (run_state == RUN_CHANGING && (is_table(address) || (write && address != CONTROL)))
      $display("BENCH ERROR: bench fault, access to 0x%04h while the run state is changing", address);
    if (is_table(address)) return run_state != RUN_HALTED;
    index = int'(address >> 2);
    if (write && (index == 1 || is_state(index))) return 1'b1;
    if (write && address != CONTROL && run_state != RUN_HALTED) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] counter_value(int index);
    case (index)
      16: return count_steps;
      17: return count_voltage_underruns;
      18: return count_angle_underruns;
      19: return count_overruns;
      20: return count_drops;
      21: return count_skips;
      23: return count_nonconverged;
      default: return count_clamp_low;
    endcase
  endfunction

  function automatic logic [31:0] status_value();
    logic [31:0] value;
    value = '0;
    value[0] = run_state == RUN_ACTIVE;
    if (any_step) begin
      value[3:2] = 2'(last_iterations);
      value[10:4] = 7'(step_cycles(last_iterations));
      value[15:11] = 5'(ITERATION_CYCLES);
      value[16] = last_converged;
    end
    return value;
  endfunction

  // Compares a read value with what the bench knows. Counters and STATUS are
  // read only with no step running.
  function automatic void check_read(logic [13:0] address, logic [31:0] value, int finding);
    int index;
    logic [31:0] expected;
    if (is_table(address)) begin
      expected = table_shadow[(address - TABLE_BASE) >> 2];
      if (value !== expected) fail(finding, $sformatf("table word %0d read 0x%08h, expected 0x%08h", (address - TABLE_BASE) >> 2, value, expected));
      return;
    end
    index = int'(address >> 2);
    if (is_rw(index)) begin
      expected = reg_shadow[index];
      if (value !== expected) fail(finding, $sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, value, expected));
    end else if (index == 1) begin
      expected = status_value();
      if (!status_known) begin
        if (value[1:0] !== expected[1:0] || value[31:17] !== 15'h0) fail(finding, $sformatf("STATUS read 0x%08h, expected running %b and idle", value, expected[0]));
      end else if (value !== expected) begin
        fail(finding, $sformatf("STATUS read 0x%08h, expected 0x%08h", value, expected));
      end
    end else if (is_counter(index)) begin
      if (!counters_known && index >= 21) return;
      if (index == 22) begin
        if (value < count_clamp_low || value > count_clamp_high)
          fail(finding == 0 ? 3 : finding, $sformatf("CLAMPS read %0d, expected %0d to %0d", value, count_clamp_low, count_clamp_high));
      end else begin
        expected = counter_value(index);
        if (value !== expected) fail(finding, $sformatf("counter 0x%03h read %0d, expected %0d", address, value, expected));
      end
    end
  endfunction

  function automatic void finish_write(bit expected);
    int index;
    if (!reply_done) begin
      fail(request_finding, $sformatf("write 0x%04h did not complete", request_address));
      return;
    end
    if (reply_error !== expected) begin
      fail(request_finding, $sformatf("write 0x%04h: pslverr %b, expected %b", request_address, reply_error, expected));
      return;
    end
    if (reply_error) return;
    index = int'(request_address >> 2);
    if (is_table(request_address)) table_shadow[11'((request_address - TABLE_BASE) >> 2)] = request_data;
    else if (is_rw(index)) reg_shadow[index] = request_data & writable_bits(index);
    else if (is_counter(index)) begin
      case (index)
        16: count_steps = 0;
        17: count_voltage_underruns = 0;
        18: count_angle_underruns = 0;
        19: count_overruns = 0;
        20: count_drops = 0;
        21: count_skips = 0;
        22: begin count_clamp_low = 0; count_clamp_high = 0; end
        default: count_nonconverged = 0;
      endcase
    end
  endfunction

  function automatic void finish_read(bit expected);
    if (!reply_done) begin
      fail(request_finding, $sformatf("read 0x%04h did not complete", request_address));
      return;
    end
    if (reply_error !== expected) begin
      fail(request_finding, $sformatf("read 0x%04h: pslverr %b, expected %b", request_address, reply_error, expected));
      return;
    end
    if (reply_error) begin
      if (reply_data !== 32'h0) fail(request_finding, $sformatf("read 0x%04h: prdata 0x%08h with pslverr", request_address, reply_data));
      return;
    end
    check_read(request_address, reply_data, request_finding);
  endfunction

  task automatic bus_write(logic [13:0] address, logic [31:0] data, int finding = 0);
    apb_call(ACCESS_WRITE, 1'b1, address, data, finding);
  endtask

  task automatic bus_read(logic [13:0] address, output logic [31:0] value, input int finding = 0);
    apb_call(ACCESS_READ, 1'b0, address, '0, finding);
    value = reply_data;
  endtask

  task automatic bus_check(logic [13:0] address, int finding = 0);
    apb_call(ACCESS_READ, 1'b0, address, '0, finding);
  endtask

  // ---------------------------------------------------------------------------
  // common sequences

  task automatic power_on_reset();
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_phase = CORE_RESET;
    #40;
    apb_armed = 1'b1;
    #160;
    rst_n = 1'b1;
    presetn = 1'b1;
    clear_reg_shadow();
    wait (core_phase == CORE_ON);
    pclocks(6);
  endtask

  task automatic do_load_table(int finding = 0);
    for (int n = 0; n < TABLE_WORDS; n++) bus_write(TABLE_BASE + 14'(4 * n), table_vectors[n], finding);
    bus_check(TABLE_BASE, finding);
    bus_check(TABLE_BASE + 14'(4 * (TABLE_WORDS - 1)), finding);
    for (int n = 0; n < 14; n++) bus_check(TABLE_BASE + 14'(4 * $urandom_range(0, TABLE_WORDS - 1)), finding);
  endtask

  task automatic do_apply_regs();
    for (int n = 0; n < reg_total; n++) begin
      logic [15:0] address;
      address = reg_vectors[n][47:32];
      if (address >= 16'h0040 || address[1:0] != 2'b00 || address == 16'h0004) begin
        fail(0, $sformatf("regs.hex line %0d names 0x%04h, not a parameter register", n, address));
        continue;
      end
      bus_write(14'(address), reg_vectors[n][31:0]);
    end
    for (int n = 2; n <= 13; n++) bus_check(14'(4 * n));
  endtask

  // The CONTROL write has reached the core when it completes, so the run
  // state for acceptance changes there. STATUS then confirms running.
  task automatic do_set_run(logic value);
    logic [31:0] status;
    logic error;
    logic done;
    bit busy_at_write;
    int polls;
    run_state = RUN_CHANGING;
    reg_shadow[0] = {31'h0, value};
    apb_access(1'b1, CONTROL, {31'h0, value}, status, error, done);
    if (!done || error) fail(0, $sformatf("CONTROL write %b refused", value));
    busy_at_write = model_busy;
    run_state = value ? RUN_ACTIVE : RUN_HALTED;
    polls = 0;
    forever begin
      apb_access(1'b0, STATUS, '0, status, error, done);
      if (done && !error && status[0] == value && !(value == 1'b0 && status[1])) break;
      if (!busy_at_write) fail(0, $sformatf("STATUS 0x%08h does not follow a completed CONTROL write of %b", status, value));
      polls++;
      if (polls > 40) begin
        fail(0, $sformatf("STATUS.running did not become %b", value));
        break;
      end
    end
  endtask

  task automatic do_wait_idle();
    int guard;
    guard = 0;
    while (model_busy && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    clocks(2);
  endtask

  // One step every `spacing` cycles; words go in `lead` cycles before the trigger.
  task automatic do_play_steps(int first, int count, int spacing, int lead);
    logic [159:0] vector;
    vector_next = first;
    for (int n = first; n < first + count && n < step_total && !steps_abort; n++) begin
      vector = step_vectors[n];
      clocks(spacing - lead);
      if (steps_abort) break;
      if (vector[157] && !model_voltage_full) push_voltage(vector[47:0]);
      if (vector[158] && !model_angle_full) push_angle(vector[79:48]);
      clocks(lead);
      if (steps_abort) break;
      if (voltage_pending || angle_pending) fail(0, $sformatf("step %0d: input word not taken within %0d cycles", n, lead));
      trigger_pending = 1'b1;
    end
    clocks(2);
    do_wait_idle();
  endtask

  // Steps back to back with step_trigger held high, and CONTROL.run cleared
  // during the last step while the trigger stays high. result_ready is raised
  // for exactly the completing edge, so the held word is taken in the edge that
  // loads the next one. Every fifth step gets ready one edge late and drops.
  task automatic do_play_held(int first, int count);
    logic [159:0] vector;
    logic [31:0] value;
    logic error;
    logic done;
    int last;
    int handovers_before;
    int drops_before;
    int late_steps;
    int rises_before;
    bit busy_at_halt;
    bit latency_before;
    last = first + count - 1 < step_total ? first + count - 1 : step_total - 1;
    vector_next = first;
    latency_before = measure_latency;
    measure_latency = 1'b0;
    handovers_before = handover_count;
    drops_before = count_drops;
    late_steps = 0;
    ready_edge = 0;
    ready_mode = READY_SCHEDULE;

    // first words, then the trigger goes high for good
    vector = step_vectors[first];
    if (vector[157]) push_voltage(vector[47:0]);
    if (vector[158]) push_angle(vector[79:48]);
    clocks(4);
    trigger_hold = 1'b1;

    for (int n = first; n <= last && !steps_abort; n++) begin
      while (!(model_busy && model_vector == n) && !steps_abort) @(posedge clk);
      if ((n - first) % 5 == 4) begin
        ready_edge = last_start_edge + model_target + 1;
        late_steps++;
      end else begin
        ready_edge = last_start_edge + model_target;
      end

      // next words go in right after E0
      if (n < last) begin
        vector = step_vectors[n + 1];
        if (vector[157]) push_voltage(vector[47:0]);
        if (vector[158]) push_angle(vector[79:48]);
        continue;
      end

      // halt during the last step
      clocks(2);
      run_state = RUN_CHANGING;
      reg_shadow[0] = 32'h0;
      apb_access(1'b1, CONTROL, 32'h0, value, error, done);
      run_state = RUN_HALTED;
      busy_at_halt = model_busy;
      if (!done || error) fail(0, "CONTROL write of 0 refused");
      if (!busy_at_halt) fail(0, $sformatf("halt write ended after step %0d had completed", n));
    end

    // The step in progress completes. Then no step may start, although the trigger is still high.
    while (model_busy) @(posedge clk);
    clocks(4);
    ready_mode = READY_HIGH;
    clocks(4);
    rises_before = port_rises;
    clocks(200);
    if (port_rises != rises_before) fail(0, $sformatf("%0d results after a completed halt write with the trigger held high", port_rises - rises_before));
    trigger_hold = 1'b0;
    clocks(2);

    if (handover_count - handovers_before < 3)
      fail(1, $sformatf("only %0d results loaded in the edge that took the held word", handover_count - handovers_before));
    if (count_drops - drops_before != late_steps)
      fail(1, $sformatf("%0d results dropped with ready one edge late, expected %0d", count_drops - drops_before, late_steps));
    $display("held trigger: steps %0d to %0d, %0d loads in the handover edge, %0d drops, halt write ended inside the last step",
             first, last, handover_count - handovers_before, count_drops - drops_before);
    start_edges.delete();
    start_vectors.delete();
    measure_latency = latency_before;
  endtask

  // After this returns, a request is sampled at edge `target`.
  task automatic request_at(int target);
    do @(posedge clk); while (edge_index < target - 2);
    if (edge_index != target - 2) fail(0, $sformatf("bench fault: edge %0d already passed", target));
  endtask

  task automatic do_check_counters(int finding = 0);
    for (int n = 16; n <= 23; n++) bus_check(14'(4 * n), finding);
  endtask

  task automatic do_check_all_registers(int finding = 0);
    bus_check(CONTROL, finding);
    bus_check(STATUS, finding);
    for (int n = 2; n <= 13; n++) bus_check(14'(4 * n), finding);
    do_check_counters(finding);
  endtask

  task automatic do_check_state_cleared(int finding);
    logic [31:0] value;
    for (int n = 24; n <= 27; n++) begin
      bus_read(14'(4 * n), value, finding);
      if (value !== 32'h0) fail(finding, $sformatf("state register 0x%03h reads 0x%08h after rst_n", 4 * n, value));
    end
  endtask

  // Multi-step sequences run in one server process, so that a call site
  // inlined by Verilator stays a few lines long.
  localparam int DO_SET_RUN = 1;
  localparam int DO_PLAY_STEPS = 2;
  localparam int DO_LOAD_TABLE = 3;
  localparam int DO_APPLY_REGS = 4;
  localparam int DO_CHECK_COUNTERS = 5;
  localparam int DO_CHECK_ALL_REGISTERS = 6;
  localparam int DO_CHECK_STATE_CLEARED = 7;
  localparam int DO_WAIT_IDLE = 8;
  localparam int DO_PLAY_HELD = 9;

  logic command_request = 1'b0;
  logic command_reply = 1'b0;
  logic command_lock = 1'b0;
  int command_kind = 0;
  int command_argument [0:3];

  initial begin : command_server
    forever begin
      wait (command_request != command_reply);
      case (command_kind)
        DO_SET_RUN: do_set_run(command_argument[0] != 0);
        DO_PLAY_STEPS: do_play_steps(command_argument[0], command_argument[1], command_argument[2], command_argument[3]);
        DO_LOAD_TABLE: do_load_table(command_argument[0]);
        DO_APPLY_REGS: do_apply_regs();
        DO_CHECK_COUNTERS: do_check_counters(command_argument[0]);
        DO_CHECK_ALL_REGISTERS: do_check_all_registers(command_argument[0]);
        DO_CHECK_STATE_CLEARED: do_check_state_cleared(command_argument[0]);
        DO_WAIT_IDLE: do_wait_idle();
        DO_PLAY_HELD: do_play_held(command_argument[0], command_argument[1]);
        default: ;
      endcase
      command_reply = command_request;
    end
  end

  task automatic command(int kind, int first = 0, int second = 0, int third = 0, int fourth = 0);
    while (command_lock) @(command_lock);
    command_lock = 1'b1;
    command_kind = kind;
    command_argument[0] = first;
    command_argument[1] = second;
    command_argument[2] = third;
    command_argument[3] = fourth;
    command_request = !command_request;
    wait (command_reply == command_request);
    command_lock = 1'b0;
  endtask

  task automatic set_run(logic value);
    command(DO_SET_RUN, value);
  endtask

  task automatic play_steps(int first, int count, int spacing, int lead);
    command(DO_PLAY_STEPS, first, count, spacing, lead);
  endtask

  task automatic play_held(int first, int count);
    command(DO_PLAY_HELD, first, count);
  endtask

  task automatic load_table(int finding = 0);
    command(DO_LOAD_TABLE, finding);
  endtask

  task automatic apply_regs();
    command(DO_APPLY_REGS);
  endtask

  task automatic check_counters(int finding = 0);
    command(DO_CHECK_COUNTERS, finding);
  endtask

  task automatic check_all_registers(int finding = 0);
    command(DO_CHECK_ALL_REGISTERS, finding);
  endtask

  task automatic check_state_cleared(int finding);
    command(DO_CHECK_STATE_CLEARED, finding);
  endtask

  task automatic wait_idle();
    command(DO_WAIT_IDLE);
  endtask

  // Each counter clears alone, and the other seven keep their counts.
  task automatic clear_counters_alone(int finding);
    logic [31:0] counts [16:23];
    logic [31:0] value;
    int nonzero;
    nonzero = 0;
    for (int n = 16; n <= 23; n++) begin
      bus_read(14'(4 * n), counts[n], finding);
      if (counts[n] != 0) nonzero++;
    end
    if (nonzero < 3) fail(finding, $sformatf("only %0d counters hold a count before the clears", nonzero));
    for (int n = 16; n <= 23; n++) begin
      bus_write(14'(4 * n), $urandom(), finding);
      counts[n] = '0;
      for (int m = 16; m <= 23; m++) begin
        bus_read(14'(4 * m), value, finding);
        if (value !== counts[m]) fail(finding, $sformatf("counter 0x%03h reads %0d after a clear of 0x%03h, expected %0d", 4 * m, value, 4 * n, counts[m]));
      end
    end
  endtask

  // STATUS after every step while running
  bit status_stop = 1'b0;
  int status_reads = 0;

  task automatic status_reader();
    int seen;
    int after;
    logic [31:0] value;
    logic error;
    logic done;
    seen = complete_count;
    while (!status_stop) begin
      @(posedge pclk);
      if (complete_count == seen) continue;
      seen = complete_count;
      apb_access(1'b0, STATUS, '0, value, error, done);
      after = complete_count;
      if (!done || error) begin
        fail(0, "STATUS read refused while running");
        continue;
      end
      status_reads++;
      if (value[15:11] > status_max_iteration) status_max_iteration = int'(value[15:11]);
      if (!status_matches(value, seen - 1) && !(after != seen && status_matches(value, after - 1)))
        fail(0, $sformatf("STATUS 0x%08h after step %0d (k %0d) does not match", value,
             completion_vector[(seen - 1) % STEP_LIMIT], vector_iterations(completion_vector[(seen - 1) % STEP_LIMIT])));
      seen = after;
    end
  endtask

  function automatic bit status_matches(logic [31:0] value, int completion);
    int vector_index;
    int iterations;
    logic [159:0] vector;
    if (completion_loose[completion % STEP_LIMIT]) return 1'b1;
    vector_index = completion_vector[completion % STEP_LIMIT];
    vector = step_vectors[vector_index];
    iterations = int'(vector[153:152]);
    return value[0] == 1'b1 && value[3:2] == 2'(iterations) && value[10:4] == 7'(step_cycles(iterations)) &&
           value[15:11] == 5'(ITERATION_CYCLES) && value[16] == (!vector[154] && !vector[156]) && value[31:17] == 15'h0;
  endfunction

  task automatic print_figures();
    int iteration_figure;
    iteration_figure = max_iteration_cycles > status_max_iteration ? max_iteration_cycles : status_max_iteration;
    $display("FIGURE step_cycles %0d", max_step_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_figure);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic test_workload();
    read_case("workload");
    if (step_total < 400) fail(0, $sformatf("workload case has %0d steps, fewer than 400", step_total));
    load_table();
    apply_regs();
    for (int n = 0; n < step_total; n++) if (!step_vectors[n][157] || !step_vectors[n][158]) begin
      $display("note: workload step %0d leaves a word out", n);
      break;
    end

    finding_covered[6] = 1'b1;
    measure_latency = 1'b1;
    ready_mode = READY_HIGH;
    set_run(1'b1);
    status_stop = 1'b0;
    fork
      status_reader();
    join_none
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    play_steps(0, step_total, STEP_PERIOD, 20);
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    status_stop = 1'b1;
    pclocks(40);
    if (status_reads < step_total / 2) fail(0, $sformatf("only %0d STATUS reads for %0d steps", status_reads, step_total));

    set_run(1'b0);
    bus_check(STATUS);
    check_counters();
    if (count_steps != step_total) fail(0, $sformatf("%0d steps completed of %0d", count_steps, step_total));
    $display("workload: %0d steps, %0d results, %0d STATUS reads, longest APB access %0d pclk", count_steps, transfer_count, status_reads, apb_cycles_max);
    print_figures();
  endtask

  task automatic test_halted();
    int replay;
    read_case("workload");
    load_table();
    apply_regs();
    finding_covered[6] = 1'b1;
    ready_mode = READY_HIGH;
    set_run(1'b1);
    play_steps(0, 20, STEP_PERIOD, 20);
    set_run(1'b0);
    bus_check(STATUS);

    // idle window: reload while halted
    clocks(20);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    load_table();
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    clocks(20);

    // run start reloads INIT, so the case replays when its first step brings both words
    if (step_vectors[0][157] && step_vectors[0][158]) begin
      replay = step_total < 10 ? step_total : 10;
      bus_write(STEP_COUNT, 32'h0);
      set_run(1'b1);
      play_steps(0, replay, STEP_PERIOD, 20);
      set_run(1'b0);
      bus_check(STEP_COUNT);
    end else begin
      $display("note: workload step 0 leaves a word out, replay after the reload skipped");
    end
  endtask

  task automatic test_table();
    logic [31:0] value;
    logic [31:0] pattern;

    // every table word distinct
    for (int n = 0; n < TABLE_WORDS; n++) begin
      pattern = {~11'(n), 11'(n), 10'(n)} ^ 32'h6C3A_95E1;
      bus_write(TABLE_BASE + 14'(4 * n), pattern);
    end
    for (int n = 0; n < TABLE_WORDS; n++) bus_check(TABLE_BASE + 14'(4 * n));

    // reset values
    check_all_registers();
    check_state_cleared(0);

    // each parameter register alone
    for (int n = 0; n <= 13; n++) begin
      if (!is_rw(n) || n == 0) continue;
      bus_write(14'(4 * n), 32'hFFFF_FFFF);
      bus_check(14'(4 * n));
      bus_write(14'(4 * n), 32'h0);
      bus_check(14'(4 * n));
    end

    // all together, distinct values
    for (int n = 2; n <= 13; n++) bus_write(14'(4 * n), $urandom());
    for (int n = 2; n <= 13; n++) bus_check(14'(4 * n));
    for (int n = 2; n <= 13; n++) bus_write(14'(4 * n), ~reg_shadow[n]);
    for (int n = 2; n <= 13; n++) bus_check(14'(4 * n));

    // control and counters while halted
    bus_write(CONTROL, 32'hFFFF_FFFE);
    bus_check(CONTROL);
    for (int n = 16; n <= 23; n++) bus_write(14'(4 * n), 32'hFFFF_FFFF);
    check_counters();

    // table unchanged by register traffic
    for (int n = 0; n < 64; n++) bus_check(TABLE_BASE + 14'(4 * $urandom_range(0, TABLE_WORDS - 1)));
    bus_check(TABLE_BASE);
    $display("table: %0d words written and read back, longest APB access %0d pclk", TABLE_WORDS, apb_cycles_max);
  endtask

  task automatic test_apb_errors();
    logic [31:0] value;
    logic [31:0] saved_word;
    logic error;
    logic done;
    int target [0:7];
    int steps;
    bit hammer_stop;
    int refused;

    read_case("workload");
    load_table();
    apply_regs();

    // misaligned
    for (int n = 0; n < 8; n++) begin
      logic [13:0] address;
      case (n)
        0: address = 14'h001;
        1: address = 14'h00A;
        2: address = 14'h00B;
        3: address = 14'h041;
        4: address = 14'h2001;
        5: address = 14'h2002;
        6: address = 14'h2007;
        default: address = 14'h3FFF;
      endcase
      bus_write(address, 32'hA5A5_5A5A);
      bus_check(address);
    end
    bus_check(VOLT_GAIN);
    bus_check(14'h00C);
    bus_check(TABLE_BASE);
    bus_check(TABLE_BASE + 14'h4);

    // unmapped
    for (int n = 0; n < 9; n++) begin
      logic [13:0] address;
      case (n)
        0: address = 14'h038;
        1: address = 14'h03C;
        2: address = 14'h070;
        3: address = 14'h074;
        4: address = 14'h0FC;
        5: address = 14'h100;
        6: address = 14'h1000;
        7: address = 14'h1FFC;
        default: address = 14'h0080;
      endcase
      bus_write(address, 32'h0000_0001);
      bus_check(address);
    end

    // read-only
    bus_write(STATUS, 32'hFFFF_FFFF);
    for (int n = 24; n <= 27; n++) bus_write(14'(4 * n), 32'h0012_3456);
    check_state_cleared(0);
    check_all_registers();
    bus_check(TABLE_BASE);
    bus_check(TABLE_BASE + 14'h1FFC);

    // R8: table and parameter access during steps
    finding_covered[8] = 1'b1;
    finding_covered[6] = 1'b1;
    for (int n = 0; n < 8; n++) target[n] = $urandom_range(0, TABLE_WORDS - 1);
    steps = step_total < 40 ? step_total : 40;
    ready_mode = READY_RANDOM;
    set_run(1'b1);
    hammer_stop = 1'b0;
    refused = 0;
    fork
      play_steps(0, steps, STEP_PERIOD, 20);
      begin
        int n;
        n = 0;
        while (!hammer_stop) begin
          case (n % 8)
            0: begin bus_read(TABLE_BASE + 14'(4 * target[n % 8]), value, 8); refused++; end
            1: begin bus_write(TABLE_BASE + 14'(4 * target[n % 8]), ~table_shadow[target[n % 8]], 8); refused++; end
            2: bus_write(VOLT_GAIN, 32'h0000_1234, 8);
            3: bus_write(STEP_COUNT, 32'h0, 8);
            4: bus_write(CONTROL, 32'h1);
            5: bus_check(14'h010 + 14'(4 * ((n / 8) % 4)));
            6: bus_write(INIT_EST_Q, 32'h0000_0001, 8);
            default: begin bus_read(TABLE_BASE + 14'(4 * target[(n / 8) % 8]), value, 8); refused++; end
          endcase
          n++;
        end
      end
      begin
        wait (accept_count >= steps || error_count > 0);
        wait_idle();
        hammer_stop = 1'b1;
      end
    join
    set_run(1'b0);
    check_counters();
    bus_check(STATUS);
    for (int n = 0; n < 8; n++) bus_check(TABLE_BASE + 14'(4 * target[n]), 8);
    check_all_registers();
    if (refused < 20) fail(8, $sformatf("only %0d table accesses during steps", refused));

    // counters clear while halted
    for (int n = 16; n <= 23; n++) bus_write(14'(4 * n), 32'h5A5A_5A5A);
    check_counters();

    // rst_n alone: every access refused
    @(posedge clk);
    #3.1;
    rst_n = 1'b0;
    pclocks(4);
    saved_word = table_shadow[3];
    for (int n = 0; n < 6; n++) begin
      logic [13:0] address;
      logic write;
      case (n)
        0: begin address = VOLT_GAIN; write = 1'b0; end
        1: begin address = CONTROL; write = 1'b1; end
        2: begin address = TABLE_BASE + 14'hC; write = 1'b0; end
        3: begin address = TABLE_BASE + 14'hC; write = 1'b1; end
        4: begin address = STATUS; write = 1'b0; end
        default: begin address = 14'h02C; write = 1'b1; end
      endcase
      apb_access(write, address, 32'hFFFF_FFFF, value, error, done);
      if (!done || error !== 1'b1 || value !== 32'h0)
        fail(0, $sformatf("%s 0x%04h during rst_n: done %b pslverr %b prdata 0x%08h", write ? "write" : "read", address, done, error, value));
    end
    #7.7;
    rst_n = 1'b1;
    clear_reg_shadow();
    wait (core_phase == CORE_ON);
    pclocks(8);
    check_all_registers();
    check_state_cleared(0);
    bus_check(TABLE_BASE + 14'hC);
    if (table_shadow[3] !== saved_word) fail(0, "bench fault: table shadow changed");

    // still serves after errors
    bus_write(VOLT_GAIN, 32'h0000_7777);
    bus_check(VOLT_GAIN);
  endtask

  task automatic test_streams();
    int first;
    int n;
    int overrun_steps;
    int e0_steps;
    int backpressure_steps;
    int start;
    bit back_to_back;
    logic [159:0] vector;
    logic [159:0] following;

    read_case("streams");

    // R4: trigger before any word, with no table loaded
    finding_covered[4] = 1'b1;
    finding_covered[1] = 1'b1;
    finding_covered[6] = 1'b1;
    apply_regs();
    ready_mode = READY_HIGH;
    set_run(1'b1);
    clocks(1);
    next_loose = 1'b1;
    trigger_pending = 1'b1;
    clocks(2);
    if (!model_busy && accept_count == 0) fail(4, "trigger before any word did not start a step");
    wait_idle();
    clocks(4);
    if (complete_count != 1) fail(4, "step without words did not complete");
    set_run(1'b0);
    load_table(4);
    for (int index = 16; index <= 23; index++) bus_write(14'(4 * index), 32'h0);
    counters_known = 1'b1;
    check_counters();

    // case with result_ready held, pulsed and random
    set_run(1'b1);
    vector_next = 0;
    overrun_steps = 0;
    e0_steps = 0;
    backpressure_steps = 0;
    back_to_back = 1'b0;
    for (n = 0; n < step_total; n++) begin
      vector = step_vectors[n];
      following = n + 1 < step_total ? step_vectors[n + 1] : '0;

      // result_ready: held low, then pulsed between steps, then random
      if (n < 4) ready_mode = READY_LOW;
      else if (n < 10) ready_mode = READY_PULSE;
      else if (n < step_total - 2) ready_mode = READY_RANDOM;
      else ready_mode = READY_LOW;

      // words, unless delivered during the step before
      if (vector[157] && voltage_free()) push_voltage(vector[47:0]);
      if (vector[158] && angle_free()) push_angle(vector[79:48]);
      if (back_to_back) request_at(start + first + 1);
      else clocks(6);
      if (voltage_pending || angle_pending) fail(0, $sformatf("step %0d: input word not taken", n));

      // The next word is offered for the trigger edge. With the register
      // empty it is taken at E0 and must wait for the next step; with the
      // register full it waits for ready after E0.
      if (n + 1 < step_total && n % 3 == 1 && !vector[157] && following[157]) begin
        push_voltage(following[47:0]);
        e0_steps++;
      end else if (n + 1 < step_total && n % 3 == 2 && vector[158] && following[158]) begin
        push_angle(following[79:48]);
        backpressure_steps++;
      end
      trigger_pending = 1'b1;
      @(posedge clk);
      @(posedge clk);
      if (!model_busy || model_vector != n) fail(0, $sformatf("step %0d not accepted at its trigger", n));
      start = last_start_edge;
      first = model_target;

      // overruns at E3 and at the last busy edge
      if (n % 4 == 3) begin
        request_at(start + 3);
        trigger_pending = 1'b1;
        overrun_steps++;
      end
      back_to_back = n % 5 == 0 && n + 1 < step_total;
      if (back_to_back) begin
        if (following[157] && voltage_free()) push_voltage(following[47:0]);
        if (following[158] && angle_free()) push_angle(following[79:48]);
        request_at(start + first);
        trigger_pending = 1'b1;
        overrun_steps++;
        continue;
      end
      while (model_busy) @(posedge clk);
      clocks($urandom_range(1, 12));
      if (ready_mode == READY_PULSE) ready_pulses = 1;
    end
    clocks(4);

    // held result taken once while halted
    ready_mode = READY_LOW;
    clocks(4);
    set_run(1'b0);
    if (!model_result_valid) fail(1, "no result held at the end of the case");
    begin
      int transfers_start;
      transfers_start = halted_transfers;
      ready_mode = READY_PULSE;
      ready_pulses = 1;
      clocks(6);
      ready_pulses = 3;
      clocks(6);
      if (halted_transfers != transfers_start + 1) fail(1, $sformatf("%0d transfers while halted, expected 1", halted_transfers - transfers_start));
    end

    // trigger while halted is ignored
    trigger_pending = 1'b1;
    clocks(4);
    if (model_busy) fail(0, "bench fault: step started while halted");

    check_counters();
    bus_check(STATUS);
    if (count_drops == 0) fail(1, "no result was dropped");
    if (count_overruns == 0) fail(0, "no overrun was counted");
    if (count_voltage_underruns + count_angle_underruns == 0) $display("note: the streams case has no underrun");
    $display("streams: %0d steps, %0d results taken, %0d dropped, %0d overruns, %0d/%0d underruns, %0d words at E0, %0d held off by ready",
             count_steps, transfer_count, count_drops, count_overruns, count_voltage_underruns, count_angle_underruns, e0_steps, backpressure_steps);
    clear_counters_alone(0);

    // R4: halt and a table reload succeeds
    load_table(4);
    ready_mode = READY_HIGH;
  endtask

  // Case folders start from reset, so the core is reset between them. The
  // table survives rst_n and is reloaded only when the folder's differs.
  task automatic core_reset();
    @(posedge clk);
    #3.7;
    pulse_reset(1'b1, 1'b0);
    steps_abort = 1'b0;
    wait (core_phase == CORE_ON);
    pclocks(8);
  endtask

  task automatic ensure_table();
    int differ;
    differ = 0;
    for (int n = 0; n < TABLE_WORDS; n++) if (table_shadow[n] !== table_vectors[n]) differ++;
    if (differ != 0) load_table();
  endtask

  bit parity_seen [0:3];
  bit seen_b7 = 1'b0;
  bit seen_b8 = 1'b0;
  bit seen_far = 1'b0;
  bit seen_edge [0:3];
  int flagged_clamps = 0;
  int flagged_skips = 0;
  int flagged_nonconverged = 0;

  task automatic newton_case(string name, bit estimates, string root = "tests/cases/", bit with_state = 1'b0);
    logic [31:0] estimate_d;
    logic [31:0] estimate_q;
    logic [31:0] flux_d;
    logic [31:0] flux_q;
    int cell_d;
    int cell_q;

    read_case(name, root, with_state);
    core_reset();
    ensure_table();
    apply_regs();
    for (int n = 0; n < step_total; n++) begin
      flagged_clamps += int'(step_vectors[n][155]);
      flagged_skips += int'(step_vectors[n][154]);
      flagged_nonconverged += int'(step_vectors[n][156]);
    end
    ready_mode = READY_HIGH;
    set_run(1'b1);

    if (estimates) begin
      // one step at a time, STATUS and estimate read after each
      vector_next = 0;
      for (int n = 0; n < step_total; n++) begin
        logic [159:0] vector;
        vector = step_vectors[n];
        if (vector[157]) push_voltage(vector[47:0]);
        if (vector[158]) push_angle(vector[79:48]);
        clocks(4);
        if (voltage_pending || angle_pending) fail(0, $sformatf("step %0d: input word not taken", n));
        trigger_pending = 1'b1;
        clocks(2);
        wait_idle();
        bus_check(STATUS, 2);
        bus_read(EST_D, estimate_d, 2);
        bus_read(EST_Q, estimate_q, 2);
        if (estimate_d > 32'(7 * 65536 - 1) || estimate_q > 32'(15 * 65536 - 1))
          fail(3, $sformatf("step %0d: estimate (0x%05h, 0x%05h) outside the grid", n, estimate_d, estimate_q));
        if (state_known) begin
          bus_read(FLUX_D, flux_d);
          bus_read(FLUX_Q, flux_q);
          if (estimate_d !== 32'(state_vectors[n][67:48]) || estimate_q !== 32'(state_vectors[n][87:68]))
            fail(0, $sformatf("%s step %0d: estimate (%0d, %0d), expected (%0d, %0d)", name, n, estimate_d, estimate_q,
                 state_vectors[n][67:48], state_vectors[n][87:68]));
          if (flux_d !== 32'($signed(state_vectors[n][23:0])) || flux_q !== 32'($signed(state_vectors[n][47:24])))
            fail(0, $sformatf("%s step %0d: flux (%0d, %0d), expected (%0d, %0d)", name, n, $signed(flux_d), $signed(flux_q),
                 $signed(state_vectors[n][23:0]), $signed(state_vectors[n][47:24])));
        end
        cell_d = int'(estimate_d >> 16);
        cell_q = int'(estimate_q >> 16);
        parity_seen[2 * (cell_q % 2) + cell_d % 2] = 1'b1;
        if (cell_q == 7) seen_b7 = 1'b1;
        if (cell_q == 8) seen_b8 = 1'b1;
        if (cell_d == 6 && cell_q == 14) seen_far = 1'b1;
        if (estimate_d == 32'h0) seen_edge[0] = 1'b1;
        if (estimate_d == 32'(7 * 65536 - 1)) seen_edge[1] = 1'b1;
        if (estimate_q == 32'h0) seen_edge[2] = 1'b1;
        if (estimate_q == 32'(15 * 65536 - 1)) seen_edge[3] = 1'b1;
      end
    end else begin
      status_stop = 1'b0;
      fork
        status_reader();
      join_none
      play_steps(0, step_total, STEP_PERIOD, 20);
      status_stop = 1'b1;
      pclocks(30);
    end

    set_run(1'b0);
    check_counters(name == "newton_limits" || name == "newton_low_edge" ? 3 : 0);
    bus_check(STATUS);
    $display("%s: %0d steps, %0d skips, %0d non-converged, %0d to %0d clamps", name, count_steps, count_skips, count_nonconverged, count_clamp_low, count_clamp_high);
  endtask

  task automatic test_newton();
    finding_covered[2] = 1'b1;
    finding_covered[3] = 1'b1;
    finding_covered[6] = 1'b1;
    foreach (parity_seen[n]) parity_seen[n] = 1'b0;
    foreach (seen_edge[n]) seen_edge[n] = 1'b0;
    measure_latency = 1'b1;

    newton_case("newton_limits", 1'b1);
    clear_counters_alone(0);
    newton_case("newton_low_edge", 1'b1);
    newton_case("newton_corrections_positive", 1'b0);
    newton_case("newton_corrections_negative", 1'b0);
    newton_case("newton_det_floor", 1'b0);
    newton_case("newton_nonconverged", 1'b0);
    newton_case("newton_det_zero", 1'b0);

    $display("newton: final cells in parities %b%b%b%b, b = 7 %b, b = 8 %b, (6, 14) %b; %0d steps flagged clamp, %0d skip, %0d non-converged",
             parity_seen[3], parity_seen[2], parity_seen[1], parity_seen[0], seen_b7, seen_b8, seen_far, flagged_clamps, flagged_skips, flagged_nonconverged);
    if (!(parity_seen[0] && parity_seen[1] && parity_seen[2] && parity_seen[3])) fail(2, "no step ends in some cell parity");
    if (!(seen_b7 && seen_b8)) fail(2, "steps do not end on both sides of b = 8");
    if (!seen_far) fail(2, "no step ends in cell (6, 14)");
    if (flagged_clamps == 0) fail(3, "no clamped step in the newton cases");
    // The two cases end steps on every grid edge, so the exact clamp values must show.
    if (!(seen_edge[0] && seen_edge[1] && seen_edge[2] && seen_edge[3]))
      fail(3, $sformatf("estimate never read exactly at each grid edge (d 0 %b, d 7-2^-16 %b, q 0 %b, q 15-2^-16 %b)", seen_edge[0], seen_edge[1], seen_edge[2], seen_edge[3]));
    if (flagged_skips == 0) fail(0, "no determinant skip in the newton cases");
    if (flagged_nonconverged == 0) fail(0, "no non-converged step in the newton cases");

    // The solver folders come after the checks above, so that they credit none of them.
    newton_case("solver_reciprocal", 1'b1, "tb/cases/", 1'b1);
    newton_case("solver_negative_det", 1'b1, "tb/cases/", 1'b1);
    newton_case("solver_negation_limit", 1'b1, "tb/cases/", 1'b1);
    newton_case("solver_steep_rise", 1'b1, "tb/cases/", 1'b1);
    newton_case("solver_cancelling_det", 1'b1, "tb/cases/", 1'b1);

    print_figures();
  endtask

  task automatic test_initial_state();
    read_case("initial_state");
    load_table();
    apply_regs();
    check_state_cleared(0);
    finding_covered[6] = 1'b1;
    measure_latency = 1'b1;
    ready_mode = READY_HIGH;
    set_run(1'b1);
    play_steps(0, step_total, STEP_PERIOD, 20);
    set_run(1'b0);
    check_counters();
    bus_check(STATUS);

    // replay with the trigger held high; the run start reloads the initial state
    finding_covered[1] = 1'b1;
    set_run(1'b1);
    play_held(0, step_total);
    check_counters();
    bus_check(STATUS);
    print_figures();
  endtask

  // The sweep folders share a table, so they follow each other with a halt and
  // a register reload in between.
  localparam int SWEEP_FOLDERS = 9;

  task automatic test_registers();
    int steps;
    finding_covered[1] = 1'b1;
    finding_covered[6] = 1'b1;
    steps = 0;
    for (int number = 1; number <= SWEEP_FOLDERS; number++) begin
      read_case($sformatf("register_sweep_%0d", number));
      ensure_table();
      apply_regs();
      set_run(1'b1);
      play_held(0, step_total);
      check_counters();
      bus_check(STATUS);
      steps += step_total;
    end
    if (count_steps != steps) fail(0, $sformatf("%0d steps completed of %0d", count_steps, steps));
    $display("registers: %0d folders, %0d steps, %0d loads in the handover edge, %0d drops, %0d overruns",
             SWEEP_FOLDERS, count_steps, handover_count, count_drops, count_overruns);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // Drives the chosen resets low for exactly the minimum length.
  task automatic pulse_reset(bit core, bit apb);
    if (core) begin
      rst_n = 1'b0;
      steps_abort = 1'b1;
      voltage_pending = 1'b0;
      angle_pending = 1'b0;
    end
    if (apb) presetn = 1'b0;
    #(reset_ns);
    if (core) begin
      rst_n = 1'b1;
      clear_reg_shadow();
    end
    if (apb) presetn = 1'b1;
  endtask

  // random traffic ahead of a reset
  task automatic random_traffic(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      if ($urandom_range(0, 7) == 0 && !voltage_pending) push_voltage({$urandom(), $urandom()});
      if ($urandom_range(0, 7) == 0 && !angle_pending) push_angle($urandom());
      if ($urandom_range(0, 15) == 0 && run_state == RUN_HALTED) trigger_pending = 1'b1;
    end
  endtask

  task automatic drop_words();
    voltage_pending = 1'b0;
    angle_pending = 1'b0;
  endtask

  // A read that may end in pslverr while the core comes out of reset, so it is
  // retried until served.
  task automatic settled_read(logic [13:0] address, output logic [31:0] value, input int finding);
    logic error;
    logic done;
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b0, address, '0, value, error, done);
      if (done && !error) break;
      if (done && error && value !== 32'h0) fail(finding, $sformatf("read 0x%04h: prdata 0x%08h with pslverr", address, value));
      tries++;
      if (!rst_n) continue;
      if ($realtime - core_release_ns > 300.0 || tries > 12) begin
        fail(finding, $sformatf("read 0x%04h still refused %0.1f ns after rst_n release", address, $realtime - core_release_ns));
        break;
      end
    end
  endtask

  task automatic reset_trial(int kind, int access, real delay, bit full_check);
    int word;
    int other;
    logic [13:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] register_old;
    logic error;
    logic done;
    bit core;
    bit apb;
    core = kind != 1;
    apb = kind != 0;

    // random start
    random_traffic($urandom_range(4, 24));
    for (int n = $urandom_range(0, 2); n > 0; n--) bus_check(TABLE_BASE + 14'(4 * $urandom_range(0, TABLE_WORDS - 1)), 7);

    word = $urandom_range(1, TABLE_WORDS - 1);
    other = (word + $urandom_range(1, TABLE_WORDS - 2)) % TABLE_WORDS;
    address = access == 2 ? 14'h02C : TABLE_BASE + 14'(4 * word);
    old_value = access == 2 ? reg_shadow[11] : table_shadow[word];
    new_value = access == 2 ? (~old_value & 32'h00FF_FFFF) : ~old_value ^ 32'h0101_0000;
    register_old = reg_shadow[2];

    // access cut by the reset
    fork
      begin
        apb_access(access != 0, address, new_value, value, error, done);
        if (done && !error && access == 0 && value !== old_value)
          fail(7, $sformatf("read of table word %0d cut by reset completed with 0x%08h, expected 0x%08h", word, value, old_value));
        if (done && error && value !== 32'h0) fail(7, "prdata not zero with pslverr");
        if (done && error && !core) fail(7, $sformatf("access cut by presetn alone ended with pslverr (delay %0.1f ns)", delay));
      end
      begin
        #(delay);
        pulse_reset(core, apb);
      end
    join

    // first access after the reset ends, in the next pclk cycle
    if (core) begin
      settled_read(TABLE_BASE + 14'(4 * other), value, 7);
      if (value !== table_shadow[other]) fail(7, $sformatf("first read after reset: table word %0d 0x%08h, expected 0x%08h", other, value, table_shadow[other]));
    end else begin
      apb_access(1'b0, TABLE_BASE + 14'(4 * other), '0, value, error, done);
      if (!done || error || value !== table_shadow[other])
        fail(7, $sformatf("first read after presetn: table word %0d done %b pslverr %b 0x%08h, expected 0x%08h", other, done, error, value, table_shadow[other]));
    end
    wait (core_phase == CORE_ON);
    pclocks(4);

    // outcome of the cut access
    if (access == 2) begin
      settled_read(address, value, 7);
      if (core) begin
        if (value !== 32'h0 && value !== new_value) fail(7, $sformatf("INIT_FLUX_Q after rst_n 0x%08h", value));
        reg_shadow[11] = value & 32'h00FF_FFFF;
      end else begin
        if ((value & 32'h00FF_FFFF) !== old_value && (value & 32'h00FF_FFFF) !== new_value)
          fail(7, $sformatf("INIT_FLUX_Q after a cut write 0x%08h, expected 0x%08h or 0x%08h", value, old_value, new_value));
        reg_shadow[11] = value & 32'h00FF_FFFF;
      end
    end else begin
      settled_read(address, value, 7);
      if (value !== old_value && !(access == 1 && value === new_value))
        fail(7, $sformatf("table word %0d after a cut %s: 0x%08h, expected 0x%08h%s", word, access == 1 ? "write" : "read", value, old_value,
             access == 1 ? $sformatf(" or 0x%08h", new_value) : ""));
      table_shadow[word] = value;
      if (value !== old_value) bus_write(address, old_value, 7);
    end

    // nothing else moved
    bus_check(TABLE_BASE, 7);
    bus_check(TABLE_BASE + 14'(4 * (word ^ 1)), 7);
    bus_check(TABLE_BASE + 14'(4 * (word ^ 16)), 7);
    bus_check(CONTROL, 7);
    if (!core) begin
      bus_check(VOLT_GAIN, 7);
      if (reg_shadow[2] !== register_old) fail(7, "bench fault: VOLT_GAIN shadow moved");
    end
    if (full_check) begin
      check_all_registers(7);
      if (core) check_state_cleared(7);
    end
  endtask

  task automatic test_resets();
    real span;
    real delay;
    logic [31:0] value;
    logic error;
    logic done;
    int rounds;
    int trials;

    read_case("workload");
    finding_covered[7] = 1'b1;
    finding_covered[6] = 1'b1;
    load_table();
    apply_regs();
    ready_mode = READY_RANDOM;

    // rst_n alone and both, mid-step with register reads in flight
    rounds = 0;
    for (int round = 0; round < 6; round++) begin
      int cut_step;
      int cut_cycle;
      bit both;
      both = round >= 4;
      cut_step = $urandom_range(1, 4);
      case (round % 4)
        0: cut_cycle = 0;
        1: cut_cycle = 1;
        2: cut_cycle = $urandom_range(2, 60);
        default: cut_cycle = step_cycles(vector_iterations(cut_step));
      endcase
      set_run(1'b1);
      steps_abort = 1'b0;
      fork
        play_steps(0, 8, STEP_PERIOD, 20);
        begin
          while (!(accept_count > 0 && vector_next > cut_step)) @(posedge clk);
          while (model_busy && model_cycle < cut_cycle) @(posedge clk);
          #($urandom_range(1, 11) * 1.0);
          pulse_reset(1'b1, both);

          // The first words after reset are the case's first words, so the
          // replay further down still matches the case.
          if (step_vectors[0][157]) push_voltage(step_vectors[0][47:0]);
          if (step_vectors[0][158]) push_angle(step_vectors[0][79:48]);
          trigger_pending = 1'b1;
        end
        begin
          logic [31:0] expected;
          int resets_before;
          resets_before = core_resets;
          while (core_resets == resets_before) begin
            expected = reg_shadow[2];
            apb_access(1'b0, VOLT_GAIN, '0, value, error, done);
            if (done && !error && value !== expected && value !== 32'h0)
              fail(7, $sformatf("VOLT_GAIN read across rst_n returned 0x%08h", value));
            if (done && error && value !== 32'h0) fail(7, "prdata not zero with pslverr");
          end
          if (both) while (!presetn) @(posedge pclk);
          settled_read(CONTROL, value, 7);
          if (value !== 32'h0) fail(7, $sformatf("CONTROL 0x%08h after rst_n", value));
        end
      join
      wait (core_phase == CORE_ON);
      pclocks(6);
      check_all_registers(7);
      check_state_cleared(7);
      rounds++;
      apply_regs();
    end

    // replay after the last reset: rst_n cleared flux, estimate and last words
    set_run(1'b1);
    begin
      logic [159:0] vector;
      vector_next = 0;
      for (int n = 0; n < 6 && n < step_total; n++) begin
        vector = step_vectors[n];
        if (n > 0) begin
          if (vector[157]) push_voltage(vector[47:0]);
          if (vector[158]) push_angle(vector[79:48]);
        end
        clocks(6);
        trigger_pending = 1'b1;
        clocks(2);
        wait_idle();
        clocks(4);
      end
    end

    // presetn alone mid-step: the core keeps running
    for (int round = 0; round < 4; round++) begin
      fork
        play_steps(vector_next, 3, STEP_PERIOD, 20);
        begin
          clocks($urandom_range(20, 150));
          #($urandom_range(1, 11) * 1.0);
          pulse_reset(1'b0, 1'b1);
        end
        begin
          apb_access(1'b0, ID_MIN, '0, value, error, done);
          if (done && (error || value !== reg_shadow[4])) fail(7, "ID_MIN read before presetn wrong");
        end
      join
      bus_check(VOLT_GAIN, 7);
    end
    set_run(1'b0);
    check_counters(7);

    // one access first, to size the sweep
    apb_access(1'b0, TABLE_BASE, '0, value, error, done);
    span = (apb_cycles_last + 6) * PCLK_PERIOD;
    $display("resets: access takes %0d pclk, sweep over %0.1f ns", apb_cycles_last, span);

    // each reset alone and both, in each cycle of a table read and write
    trials = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 3; access++) begin
        if (access == 2 && kind != 1) continue;
        delay = 0.4 + 2.9 * kind + 1.7 * access;
        while (delay < span) begin
          reset_trial(kind, access, delay, trials % 16 == 0);
          trials++;
          delay = delay + 9.3;
        end
      end
    end
    $display("resets: %0d mid-step rounds, %0d trials across the handshake", rounds, trials);

    // whole table after every trial
    for (int n = 0; n < TABLE_WORDS; n++) bus_check(TABLE_BASE + 14'(4 * n), 7);

    // replay from reset once more
    @(posedge clk);
    #4.3;
    pulse_reset(1'b1, 1'b1);
    drop_words();
    wait (core_phase == CORE_ON);
    pclocks(6);
    apply_regs();
    set_run(1'b1);
    play_steps(0, step_total < 10 ? step_total : 10, STEP_PERIOD, 20);
    set_run(1'b0);
    check_counters(7);

    // capture mode: both reset synchronisers bypassed, so both sides leave reset with the pins
    test_mode = 1'b1;
    @(posedge clk);
    #4.3;
    pulse_reset(1'b1, 1'b1);
    drop_words();
    apb_access(1'b0, CONTROL, '0, value, error, done);
    if (!done || error || value !== 32'h0)
      fail(7, $sformatf("first read in capture mode after both resets: done %b pslverr %b 0x%08h", done, error, value));
    wait (core_phase == CORE_ON);
    pclocks(2);
    check_all_registers(7);
    check_state_cleared(7);
    bus_check(TABLE_BASE + 14'h40, 7);
    test_mode = 1'b0;
    pclocks(2);
    bus_check(TABLE_BASE + 14'h44, 7);
  endtask

  // Both resets fall together. presetn rises after exactly its minimum low
  // time (specification, Resets: 4 pclk and 4 clk cycles, 100 ns at nominal
  // clocks; anything shorter is outside the specification) and rst_n
  // `quarters` quarter pclk cycles later. A write to TOLERANCE starts in a
  // chosen quarter cycle around rst_n's release, with a table read back to
  // back. The master drives a setup phase 1 ns after a pclk edge, so we place
  // the reset edges 0.6 ns ahead of the quarter points, and the setup phase
  // begins `offset` quarters plus 1.6 ns after rst_n rises. No reset edge then
  // meets an edge of either clock.
  localparam logic [31:0] RELEASE_WORD = 32'hA5A5_1234;
  localparam int RELEASE_INDEX = 5;

  int release_cases = 0;
  int writes_served = 0;
  int writes_refused = 0;
  int writes_refused_written = 0;
  int writes_served_lost = 0;
  int reads_served = 0;
  int reads_refused = 0;
  int reads_wrong = 0;
  int release_failures = 0;
  bit release_case_failed = 1'b0;

  // A broken bridge reaches ERROR_LIMIT within a few cases, so we print and
  // count each failing case and fail the run once at the end, with totals
  // over the whole sweep.
  function automatic void release_fault(string message);
    $display("staggered_release %0.1f ns: FAIL %s", $realtime, message);
    release_case_failed = 1'b1;
  endfunction

  task automatic release_case(int quarters, int offset);
    real quarter;
    real write_edge;
    real core_release;
    real apb_release;
    real started;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] read_value;
    logic write_error;
    logic write_done;
    logic read_error;
    logic read_done;
    string label;

    quarter = PCLK_PERIOD / 4.0;
    written = 32'hC000 | 32'(release_cases);
    label = $sformatf("rst_n %0.2f pclk after presetn, write setup at %0.2f ns from rst_n", quarters / 4.0, offset * quarter + 1.6);
    release_case_failed = 1'b0;

    // schedule from a pclk edge
    @(posedge pclk);
    write_edge = $realtime + 12.0 * PCLK_PERIOD;
    core_release = write_edge - 0.6 - offset * quarter;
    apb_release = core_release - quarters * quarter;
    started = 0.0;

    // resets, the two accesses, and the setup phase as planned
    fork
      begin
        #(apb_release - reset_ns - $realtime);
        rst_n = 1'b0;
        presetn = 1'b0;
        steps_abort = 1'b1;
        drop_words();
        #(reset_ns);
        presetn = 1'b1;
        #(core_release - $realtime);
        rst_n = 1'b1;
        clear_reg_shadow();
      end
      begin
        #(write_edge - 0.5 - $realtime);
        apb_access(1'b1, TOLERANCE, written, value, write_error, write_done);
        apb_access(1'b0, TABLE_BASE + 14'(4 * RELEASE_INDEX), '0, read_value, read_error, read_done);
      end
      begin
        #(write_edge - 0.5 - $realtime);
        wait (psel === 1'b1);
        started = $realtime;
      end
    join
    if (started < write_edge + 0.99 || started > write_edge + 1.01)
      fail(0, $sformatf("bench fault, %s: setup phase at %0.2f ns, planned %0.2f ns", label, started, write_edge + 1.0));

    // write outcome, read once both sides are out of reset
    wait (core_phase == CORE_ON);
    pclocks(4);
    settled_read(TOLERANCE, value, 7);
    reg_shadow[int'(TOLERANCE >> 2)] = value & 32'h0000_FFFF;
    if (!write_done) begin
      release_fault($sformatf("%s: write did not complete", label));
    end else if (value !== 32'h0 && value !== written) begin
      release_fault($sformatf("%s: TOLERANCE 0x%08h, expected 0x%08h or 0", label, value, written));
    end else if (write_error) begin
      if (value === written) begin
        writes_refused_written++;
        release_fault($sformatf("%s: write ended with pslverr but took effect", label));
      end else writes_refused++;
    end else begin
      if (value === written) writes_served++;
      else begin
        writes_served_lost++;
        release_fault($sformatf("%s: write ended without pslverr but had no effect", label));
      end
    end

    // read outcome
    if (!read_done) begin
      release_fault($sformatf("%s: read did not complete", label));
    end else if (read_error) begin
      reads_refused++;
      if (read_value !== 32'h0) release_fault($sformatf("%s: read ended with pslverr and prdata 0x%08h", label, read_value));
    end else if (read_value === RELEASE_WORD) begin
      reads_served++;
    end else begin
      reads_wrong++;
      release_fault($sformatf("%s: read of table word %0d returned 0x%08h, expected 0x%08h", label, RELEASE_INDEX, read_value, RELEASE_WORD));
    end
    release_cases++;
    if (release_case_failed) release_failures++;
  endtask

  task automatic test_staggered_release();
    finding_covered[7] = 1'b1;

    // a known table word, which both resets keep
    bus_write(TABLE_BASE + 14'(4 * RELEASE_INDEX), RELEASE_WORD, 7);
    bus_check(TABLE_BASE + 14'(4 * RELEASE_INDEX), 7);

    // rst_n 1 to 6 pclk cycles after presetn, the write from one cycle before to one after
    for (int quarters = 4; quarters <= 24; quarters++)
      for (int offset = -4; offset < 4; offset++) release_case(quarters, offset);

    bus_check(TABLE_BASE + 14'(4 * RELEASE_INDEX), 7);
    $display("staggered_release: %0d cases; writes %0d served, %0d refused, %0d refused but written, %0d served but lost; reads %0d served, %0d refused, %0d wrong",
             release_cases, writes_served, writes_refused, writes_refused_written, writes_served_lost, reads_served, reads_refused, reads_wrong);
    if (release_cases == 0) fail(7, "no staggered release case ran");
    if (release_failures != 0) fail(7, $sformatf("%0d of %0d staggered release cases failed", release_failures, release_cases));
  endtask

  // Each run has its own process, which keeps every coroutine small.
  bit run_go = 1'b0;
  bit run_finished = 1'b0;

  initial begin : run_workload
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : run_halted
    wait (run_go);
    if (test_name == "halted") begin
      test_halted();
      run_finished = 1'b1;
    end
  end

  initial begin : run_table
    wait (run_go);
    if (test_name == "table") begin
      test_table();
      run_finished = 1'b1;
    end
  end

  initial begin : run_apb_errors
    wait (run_go);
    if (test_name == "apb_errors") begin
      test_apb_errors();
      run_finished = 1'b1;
    end
  end

  initial begin : run_streams
    wait (run_go);
    if (test_name == "streams") begin
      test_streams();
      run_finished = 1'b1;
    end
  end

  initial begin : run_newton
    wait (run_go);
    if (test_name == "newton") begin
      test_newton();
      run_finished = 1'b1;
    end
  end

  initial begin : run_resets
    wait (run_go);
    if (test_name == "resets") begin
      test_resets();
      run_finished = 1'b1;
    end
  end

  initial begin : run_initial_state
    wait (run_go);
    if (test_name == "initial_state") begin
      test_initial_state();
      run_finished = 1'b1;
    end
  end

  initial begin : run_registers
    wait (run_go);
    if (test_name == "registers") begin
      test_registers();
      run_finished = 1'b1;
    end
  end

  initial begin : run_staggered_release
    wait (run_go);
    if (test_name == "staggered_release") begin
      test_staggered_release();
      run_finished = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // main

  initial begin
    foreach (table_shadow[n]) table_shadow[n] = '0;
    clear_reg_shadow();
    #1;
    $display("run %s, clk %0.3f ns, pclk %0.1f ns at +%0.1f ns, resets %0.1f ns", test_name, clk_period, PCLK_PERIOD, pclk_offset, reset_ns);
    power_on_reset();
    case (test_name)
      "workload", "halted", "table", "apb_errors", "streams", "newton", "resets", "initial_state", "registers",
        "staggered_release": run_go = 1'b1;
      default: fail(0, $sformatf("unknown run %s", test_name));
    endcase
    wait (run_finished || !run_go);
    clocks(4);
`ifdef MME_CLOCK_PROBES
    $display("clock probes: %0d edges checked, %0d with no step and no table access", probed_edges, idle_edges);
`endif
    finish_run();
  end

endmodule
