// The project's bench with the design's switching activity recorded from the start to a given time
`timescale 1ns / 1ps

module power_window;

  mme_engine_tb bench ();

  real to_ns = 0.0;
  string activity_file;

  initial begin
    if (!$value$plusargs("activity_to_ns=%f", to_ns) || !$value$plusargs("activity_file=%s", activity_file)) begin
      $display("power_window: ERROR: +activity_to_ns and +activity_file are needed");
      $finish;
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #(to_ns);
    $display("power_window: activity to %0.1f ns", $realtime);
    $finish;
  end

endmodule
