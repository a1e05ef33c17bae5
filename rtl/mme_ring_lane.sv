// One lane of the paced array: a signed 16-bit coefficient times a basis term, added to a running sum
// from the ring in 40 bits. The term arrives as radix-4 Booth digits encoded a cycle ahead, so the rows
// start from flops while the coefficient comes through the lane's word select.
module mme_ring_lane (
  input  logic [23:0]        digits,
  input  logic signed [15:0] coefficient,
  input  logic               restart,
  input  logic signed [39:0] running,
  output logic signed [39:0] total
);

  localparam int ROWS = 8;
  localparam int ROW_BITS = 17;

  // Every row is formed with its sign bit inverted, which makes it non-negative. The constant takes
  // back the 2^16 that this adds at each row's weight.
  localparam logic [39:0] ROW_OFFSET = 40'(-(64'h1_0000 * 64'h5555));

  logic [39:0]         row [ROWS];
  logic [39:0]         offset;
  logic [ROW_BITS-1:0] magnitude [ROWS];

  // rows, digit i as {negative, two, one}
  always_comb begin
    offset = ROW_OFFSET;
    for (int i = 0; i < ROWS; i++) begin
      if (digits[3 * i]) begin
        magnitude[i] = {coefficient[15], coefficient};
      end else if (digits[3 * i + 1]) begin
        magnitude[i] = {coefficient, 1'b0};
      end else begin
        magnitude[i] = '0;
      end
      if (digits[3 * i + 2]) begin
        magnitude[i] = ~magnitude[i];
      end
      row[i] = 40'({~magnitude[i][ROW_BITS-1], magnitude[i][ROW_BITS-2:0]}) << (2 * i);
      offset[2 * i] = digits[3 * i + 2];
    end
  end

  // tree and carry-propagate add
  always_comb begin
    total = (restart ? '0 : running) + offset;
    for (int i = 0; i < ROWS; i++) begin
      total = total + row[i];
    end
  end

endmodule
