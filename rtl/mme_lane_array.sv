// The synthesis lanes. Lane 2c takes the low half of corner c's coefficient word and lane 2c + 1 the high
// half, so for flux words the even lanes build the d-flux sums and the odd lanes the q-flux sums. For
// torque words the even lanes take basis term 2j and the odd lanes term 2j + 1. The basis term for the
// next word is selected and registered one cycle ahead of its multiply.
module mme_lane_array
  import mme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] basis [0:10],

  // sequence, one cycle ahead of the multiply
  input  logic               mac_load,
  input  logic               mac_start,
  input  logic               mac_torque,
  input  logic               mac_direct,
  input  logic [3:0]         mac_word,

  input  logic [31:0]        coefficient [0:3],
  output logic signed [39:0] lane_sum [0:LANES-1]
);

  // The fetch sequence reads one word per cycle and so paces exactly eight lanes. Fewer lanes would need
  // the coefficient stream split over more cycles, which is not built, so any other count must stop
  // elaboration. Verilator reports an elaboration $fatal as a warning when warnings are not fatal, so the
  // branch also names a module that does not exist.
  if (LANES != 8) begin : g_lanes_check
    $fatal(1, "mme_lane_array: LANES = %0d, but only eight lanes are paced by the fetch sequence", LANES);
    lane_count_must_be_eight u_lane_count_must_be_eight ();
  end

  logic [3:0]         pair;
  logic [3:0]         index_low;
  logic [3:0]         index_high;
  logic signed [15:0] term_low;
  logic signed [15:0] term_high;
  logic signed [15:0] lane_term_low;
  logic signed [15:0] lane_term_high;
  logic               active;
  logic               restart;
  logic               direct;

  // basis term per half
  assign pair = mac_word - 4'd11;
  assign index_low = mac_torque ? {pair[2:0], 1'b0} : mac_word;
  assign index_high = mac_torque ? {pair[2:0], 1'b1} : mac_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      restart <= 1'b0;
      direct <= 1'b0;
    end else begin
      active <= mac_load;
      restart <= mac_start;
      direct <= mac_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_load) begin
      term_low <= basis[index_low];
      term_high <= basis[index_high];
    end
  end

  // Basis term 3 is only guaranteed from the edge that starts its multiply in the first iteration, so
  // that multiply takes it straight from the basis generator instead of the term register.
  assign lane_term_low = direct ? basis[3] : term_low;
  assign lane_term_high = direct ? basis[3] : term_high;

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int CORNER = lane / 2;
    localparam int HALF = lane % 2;

    logic [31:0]        word;
    logic signed [39:0] sum;

    assign word = coefficient[CORNER];

    mme_mac_lane u_lane (
      .clk         (clk),
      .accumulate  (active),
      .restart     (restart),
      .coefficient (word[16 * HALF +: 16]),
      .term        (HALF == 1 ? lane_term_high : lane_term_low),
      .sum         (sum)
    );

    assign lane_sum[lane] = sum;
  end

endmodule
