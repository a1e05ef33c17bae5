// Reciprocal of the Jacobian determinant for the Newton solve. In the first cycle the two partial sums of
// the determinant are added, the magnitude is taken and its leading one found, which also decides the
// floor skip and the numerator shift. In the second cycle the magnitude is normalised and the seven bits
// below its leading one look up the 16-bit reciprocal in mme_recip_rom.
module mme_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               magnitude_load,
  input  logic               table_load,
  input  logic signed [30:0] det_low,
  input  logic signed [30:0] det_high,
  input  logic [15:0]        det_floor,
  output logic               negative,
  output logic               singular,
  output logic [4:0]         shift,
  output logic [15:0]        reciprocal
);

  logic signed [40:0] det;
  logic signed [40:0] det_negated;
  logic [39:0]        magnitude_next;
  logic [6:0]         zeros_next;
  logic [39:0]        magnitude;
  logic [4:0]         zeros;
  logic [39:0]        normalized;
  logic [15:0]        table_value;

  // Leading zeros of a 64-bit word as a tree of pairs: each level merges two halves, taking the upper
  // half's count unless the upper half is all zero.
  function automatic logic [6:0] leading_zeros(input logic [63:0] value);
    logic [31:0] zero [6];
    logic [5:0]  count [6][32];
    for (int k = 0; k < 32; k++) begin
      zero[0][k] = !value[2 * k + 1] && !value[2 * k];
      count[0][k] = 6'(!value[2 * k + 1]);
    end
    for (int level = 1; level < 6; level++) begin
      for (int k = 0; k < (32 >> level); k++) begin
        zero[level][k] = zero[level - 1][2 * k + 1] && zero[level - 1][2 * k];
        if (zero[level - 1][2 * k + 1]) begin
          count[level][k] = count[level - 1][2 * k] | 6'(1 << level);
        end else begin
          count[level][k] = count[level - 1][2 * k + 1];
        end
      end
    end
    return zero[5][0] ? 7'd64 : {1'b0, count[5][0]};
  endfunction

  // magnitude and leading one
  // -(high x 1024 + low) is formed from the inverted parts plus 1025, beside the sum itself, so the sign
  // only drives the final select.
  assign det = (41'(det_high) <<< 10) + 41'(det_low);
  assign det_negated = (41'(~det_high) <<< 10) + 41'(~det_low) + 41'sd1025;
  assign magnitude_next = det[40] ? 40'(det_negated) : 40'(det);
  assign zeros_next = leading_zeros({magnitude_next, 24'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      singular <= 1'b0;
      shift <= '0;
      zeros <= '0;
      magnitude <= '0;
    end else if (magnitude_load) begin
      negative <= det[40];
      // floor skip: below 2^15, or at most DET_FLOOR x 2^16
      singular <= magnitude_next[39:15] == '0 || magnitude_next <= {8'd0, det_floor, 16'd0};
      // s = p - 15 with p = 39 - zeros; beyond 24 zeros the step is skipped and the shift is unused
      shift <= 5'(7'd24 - zeros_next);
      zeros <= zeros_next[4:0];
      magnitude <= magnitude_next;
    end
  end

  // table
  assign normalized = magnitude << zeros;

  mme_recip_rom u_recip_rom (
    .index (normalized[38:32]),
    .value (table_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal <= '0;
    end else if (table_load) begin
      reciprocal <= table_value;
    end
  end

endmodule
