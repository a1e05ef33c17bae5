// Four-state reset check: no control output of mme_engine is unknown after both resets
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 25.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam int FIRST_SAMPLE = 3;
  localparam int SAMPLES = 50;
  localparam int REPORT_LIMIT = 20;

  // Both resets must cover four edges of each clock, so the shortest legal pulse is four pclk periods.
  localparam real RESET_NS = 4.0 * PCLK_PERIOD;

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

  // clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // resets, away from every clock edge
  initial begin
    #(2.0 * PCLK_PERIOD + 1.7);
    $display("xcheck: before reset: voltage_ready %b angle_ready %b result_valid %b pready %b pslverr %b scan_out %b",
             voltage_ready, angle_ready, result_valid, pready, pslverr, scan_out);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets low from %0.1f ns to %0.1f ns", $realtime - RESET_NS, $realtime);
  end

  // Outputs are read at the rising edge, before the flops update, which is the value a receiver samples.
  int core_samples = 0;
  int core_unknown = 0;
  int core_data_unknown = 0;
  int apb_samples = 0;
  int apb_unknown = 0;
  int apb_data_unknown = 0;
  int reports = 0;
  bit core_done = 1'b0;
  bit apb_done = 1'b0;

  function automatic bit unknown(logic [71:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    @(posedge rst_n);
    repeat (FIRST_SAMPLE - 1) @(posedge clk);
    for (int edge_number = FIRST_SAMPLE; edge_number < FIRST_SAMPLE + SAMPLES; edge_number++) begin
      @(posedge clk);
      core_samples++;
      if (unknown({voltage_ready, angle_ready, result_valid, scan_out[7:0]})) begin
        core_unknown++;
        if (reports++ < REPORT_LIMIT)
          $display("xcheck: clk edge %0d after release, %0.2f ns: voltage_ready %b angle_ready %b result_valid %b scan_out[7:0] %b",
                   edge_number, $realtime, voltage_ready, angle_ready, result_valid, scan_out[7:0]);
      end
      if (unknown(result_data)) core_data_unknown++;
    end
    core_done = 1'b1;
  end

  initial begin
    @(posedge presetn);
    repeat (FIRST_SAMPLE - 1) @(posedge pclk);
    for (int edge_number = FIRST_SAMPLE; edge_number < FIRST_SAMPLE + SAMPLES; edge_number++) begin
      @(posedge pclk);
      apb_samples++;
      if (unknown({pready, pslverr, scan_out[8]})) begin
        apb_unknown++;
        if (reports++ < REPORT_LIMIT)
          $display("xcheck: pclk edge %0d after release, %0.2f ns: pready %b pslverr %b scan_out[8] %b",
                   edge_number, $realtime, pready, pslverr, scan_out[8]);
      end
      if (unknown(prdata)) apb_data_unknown++;
    end
    apb_done = 1'b1;
  end

  // summary
  initial begin
    wait (core_done && apb_done);
    $display("xcheck: clk side: %0d samples, %0d with an unknown control output, %0d with unknown result_data (%b)",
             core_samples, core_unknown, core_data_unknown, result_data);
    $display("xcheck: pclk side: %0d samples, %0d with an unknown control output, %0d with unknown prdata (%b)",
             apb_samples, apb_unknown, apb_data_unknown, prdata);
    $display("xcheck: end at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    #20000;
    $display("xcheck: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
