// Front end. A one-hot sequence started by step_start issues the products of the
// Clarke and Park transforms, the grid-to-amperes step of the step-start estimate
// and the flux integration to two time-multiplexed multipliers, a short one (18 by
// 17 bits plus an addend) and a wide one (24 by 19 bits plus an addend). Each
// leaves its result in carry-save form and resolves it in the next cycle. The
// rounded flux terms go one at a time into the d and q accumulators, and the flux
// state takes its new value at E14 (d) and E15 (q).
module mme_front_end (
  input  logic clk,
  input  logic rst_n,
  input  logic step_start,
  input  logic load_initial,
  input  logic [47:0] voltage_word,
  input  logic [31:0] angle_word,
  input  logic signed [15:0] cos_theta,
  input  logic signed [15:0] sin_theta,
  input  logic [15:0] volt_gain,
  input  logic [15:0] res_gain,
  input  logic signed [15:0] id_min,
  input  logic signed [15:0] iq_min,
  input  logic [15:0] id_step,
  input  logic [15:0] iq_step,
  input  logic signed [23:0] init_flux_d,
  input  logic signed [23:0] init_flux_q,
  input  logic [18:0] estimate_d,
  input  logic [19:0] estimate_q,
  output logic signed [23:0] flux_d,
  output logic signed [23:0] flux_q
);

  // short unit: 18-bit x by 17-bit y plus a 35-bit addend
  localparam int SHORT_X = 18;
  localparam int SHORT_DIGITS = 9;
  localparam int SHORT_WIDTH = 35;
  localparam int SHORT_ROWS = SHORT_DIGITS + 2;

  // wide unit: 24-bit x by 19-bit y plus a 16-bit addend at bit 16
  localparam int WIDE_X = 24;
  localparam int WIDE_DIGITS = 10;
  localparam int WIDE_WIDTH = 43;
  localparam int WIDE_ROWS = WIDE_DIGITS + 2;

  // tree shape
  function automatic int rows_after(input int start, input int levels);
    int count;
    count = start;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int start);
    int count;
    int levels;
    count = start;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int SHORT_LEVELS = tree_levels(SHORT_ROWS);
  localparam int WIDE_LEVELS = tree_levels(WIDE_ROWS);

  // Booth radix-4 digit as {negative, two, one}; a zero digit is never negative
  function automatic logic [2:0] booth_digit(input logic [2:0] group, input logic negate);
    logic one;
    logic two;
    one = group[1] ^ group[0];
    two = (group == 3'b011) || (group == 3'b100);
    return {(one || two) && (group[2] ^ negate), two, one};
  endfunction

  // Rows carry their sign as an inverted top bit. The 2^top that this adds is
  // taken back by the unit's sign constant, so no row is sign-extended.
  function automatic logic [63:0] booth_row(
    input logic [23:0] multiplicand,
    input int width,
    input logic [2:0] digit,
    input int shift
  );
    logic [24:0] field;
    if (digit[0]) begin
      field = {multiplicand[23], multiplicand};
    end else if (digit[1]) begin
      field = {multiplicand, 1'b0};
    end else begin
      field = '0;
    end
    if (digit[2]) begin
      field = ~field;
    end
    field = field & ((25'd1 << (width + 1)) - 25'd1);
    field[width] = ~field[width];
    return 64'(field) << shift;
  endfunction

  function automatic logic [63:0] sign_constant(input int rows, input int width, input int addend_top);
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < rows; j++) begin
      total = total - (64'd1 << (2 * j + width));
    end
    if (addend_top > 0) begin
      total = total - (64'd1 << addend_top);
    end
    return total;
  endfunction

  localparam logic [SHORT_WIDTH-1:0] SHORT_CONSTANT = SHORT_WIDTH'(sign_constant(SHORT_DIGITS, SHORT_X, 0));
  localparam logic [WIDE_WIDTH-1:0] WIDE_CONSTANT = WIDE_WIDTH'(sign_constant(WIDE_DIGITS, WIDE_X, 31));

  // step sequence, cycle[k] is high in [Ek, Ek+1)
  //  k   short unit            wide unit
  //  1                         w = speed * 25736
  //  2   valpha                id_prev
  //  3   vbeta                 iq_prev
  //  4                         resistive d
  //  5                         resistive q
  //  6                         rotational d
  //  7   valpha * cos          rotational q
  //  8   vbeta * cos
  //  9   vd
  // 10   vq
  // 11   voltage d
  // 12   voltage q
  logic [14:1] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= {cycle[13:1], step_start};
    end
  end

  // step words
  logic signed [15:0] va;
  logic signed [15:0] vb;
  logic signed [15:0] vc;
  logic signed [15:0] speed;

  assign va = voltage_word[15:0];
  assign vb = voltage_word[31:16];
  assign vc = voltage_word[47:32];
  assign speed = angle_word[31:16];

  // working registers
  // alpha holds 2va - vb - vc, then valpha, then vd; beta holds vb - vc, vbeta, vq
  logic signed [17:0] alpha;
  logic signed [17:0] beta;
  logic signed [31:0] park_partial;
  logic signed [18:0] rotation;
  logic signed [15:0] id_prev;
  logic signed [15:0] iq_prev;
  logic signed [18:0] term;
  logic signed [24:0] accumulator_d;
  logic signed [24:0] accumulator_q;

  // short unit operands
  // vd = vbeta * sin + (valpha * cos), vq = -valpha * sin + (vbeta * cos)
  logic signed [17:0] short_x;
  logic [SHORT_WIDTH-1:0] short_addend;
  logic [SHORT_WIDTH-1:0] short_round;
  logic short_issue;

  always_comb begin
    short_x = (cycle[3] || cycle[8] || cycle[9] || cycle[12]) ? beta : alpha;
    short_addend = (cycle[9] || cycle[10]) ? SHORT_WIDTH'(park_partial) : '0;
    short_round = (cycle[11] || cycle[12]) ? SHORT_WIDTH'(1) << 15 : '0;
  end

  assign short_issue = cycle[2] || cycle[3] || (|cycle[12:7]);

  // Every multiplier of both units is a constant or a register that is settled
  // a cycle before its issue, so the Booth digits are encoded a cycle ahead and
  // the trees start from flops.
  logic signed [16:0] short_next_y;
  logic short_next_negate;
  logic [18:0] short_next_bits;
  logic [2:0] short_digit [0:SHORT_DIGITS-1];

  always_comb begin
    short_next_y = 17'sd21845;
    short_next_negate = 1'b0;
    if (cycle[2]) begin
      short_next_y = 17'sd37837;
    end
    if (cycle[6] || cycle[7]) begin
      short_next_y = 17'(cos_theta);
    end
    if (cycle[8] || cycle[9]) begin
      short_next_y = 17'(sin_theta);
      short_next_negate = cycle[9];
    end
    if (cycle[10] || cycle[11]) begin
      short_next_y = $signed({1'b0, volt_gain});
    end
  end

  assign short_next_bits = {short_next_y[16], short_next_y, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SHORT_DIGITS; j++) begin
        short_digit[j] <= '0;
      end
    end else begin
      for (int j = 0; j < SHORT_DIGITS; j++) begin
        short_digit[j] <= booth_digit(short_next_bits[2*j +: 3], short_next_negate);
      end
    end
  end

  // short unit partial products
  logic [SHORT_WIDTH-1:0] short_rows [0:SHORT_ROWS-1];

  // The last digit has no later row with a free slot, so its negation bit goes
  // into the constant row, which is clear below bit 18.
  always_comb begin
    for (int j = 0; j < SHORT_DIGITS; j++) begin
      short_rows[j] = SHORT_WIDTH'(booth_row(24'(short_x), SHORT_X, short_digit[j], 2 * j));
    end
    for (int j = 0; j < SHORT_DIGITS - 1; j++) begin
      short_rows[j+1][2*j] = short_digit[j][2];
    end
    short_rows[SHORT_DIGITS] = short_addend;
    short_rows[SHORT_DIGITS+1] = SHORT_CONSTANT + short_round;
    short_rows[SHORT_DIGITS+1][2*SHORT_DIGITS-2] = short_digit[SHORT_DIGITS-1][2];
  end

  // short unit carry-save tree
  logic [SHORT_WIDTH-1:0] short_tree [0:SHORT_LEVELS][0:SHORT_ROWS-1];

  always_comb begin
    for (int row = 0; row < SHORT_ROWS; row++) begin
      short_tree[0][row] = short_rows[row];
    end
    for (int level = 0; level < SHORT_LEVELS; level++) begin
      for (int row = 0; row < SHORT_ROWS; row++) begin
        short_tree[level+1][row] = '0;
      end
      for (int group = 0; group < SHORT_ROWS / 3; group++) begin
        if (group < rows_after(SHORT_ROWS, level) / 3) begin
          short_tree[level+1][2*group] = short_tree[level][3*group]
                                       ^ short_tree[level][3*group+1]
                                       ^ short_tree[level][3*group+2];
          short_tree[level+1][2*group+1] = ((short_tree[level][3*group] & short_tree[level][3*group+1])
                                         | (short_tree[level][3*group] & short_tree[level][3*group+2])
                                         | (short_tree[level][3*group+1] & short_tree[level][3*group+2])) << 1;
        end
      end
      for (int row = 0; row < SHORT_ROWS; row++) begin
        if (row >= 3 * (rows_after(SHORT_ROWS, level) / 3) && row < rows_after(SHORT_ROWS, level)) begin
          short_tree[level+1][row-rows_after(SHORT_ROWS, level)/3] = short_tree[level][row];
        end
      end
    end
  end

  // wide unit operands
  logic signed [23:0] wide_x;
  logic signed [15:0] wide_addend;
  logic [WIDE_WIDTH-1:0] wide_round;
  logic wide_issue;

  always_comb begin
    wide_x = 24'(speed);
    wide_addend = '0;
    wide_round = '0;
    if (cycle[2]) begin
      wide_x = $signed({5'd0, estimate_d});
      wide_addend = id_min;
    end
    if (cycle[3]) begin
      wide_x = $signed({4'd0, estimate_q});
      wide_addend = iq_min;
    end
    if (cycle[4] || cycle[5]) begin
      wide_x = cycle[4] ? 24'(id_prev) : 24'(iq_prev);
      wide_round = WIDE_WIDTH'(1) << 19;
    end
    if (cycle[6] || cycle[7]) begin
      wide_x = cycle[6] ? flux_q : flux_d;
      wide_round = WIDE_WIDTH'(1) << 23;
    end
  end

  assign wide_issue = |cycle[7:1];

  logic signed [18:0] wide_next_y;
  logic [20:0] wide_next_bits;
  logic [2:0] wide_digit [0:WIDE_DIGITS-1];

  always_comb begin
    wide_next_y = 19'sd25736;
    if (cycle[1]) begin
      wide_next_y = $signed({3'd0, id_step});
    end
    if (cycle[2]) begin
      wide_next_y = $signed({3'd0, iq_step});
    end
    if (cycle[3] || cycle[4]) begin
      wide_next_y = $signed({3'd0, res_gain});
    end
    if (cycle[5] || cycle[6]) begin
      wide_next_y = rotation;
    end
  end

  assign wide_next_bits = {wide_next_y[18], wide_next_y, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < WIDE_DIGITS; j++) begin
        wide_digit[j] <= '0;
      end
    end else begin
      for (int j = 0; j < WIDE_DIGITS; j++) begin
        wide_digit[j] <= booth_digit(wide_next_bits[2*j +: 3], 1'b0);
      end
    end
  end

  // wide unit partial products
  logic [WIDE_WIDTH-1:0] wide_rows [0:WIDE_ROWS-1];

  always_comb begin
    for (int j = 0; j < WIDE_DIGITS; j++) begin
      wide_rows[j] = WIDE_WIDTH'(booth_row(wide_x, WIDE_X, wide_digit[j], 2 * j));
    end
    for (int j = 0; j < WIDE_DIGITS - 1; j++) begin
      wide_rows[j+1][2*j] = wide_digit[j][2];
    end
    wide_rows[WIDE_DIGITS] = WIDE_WIDTH'({~wide_addend[15], wide_addend[14:0]}) << 16;
    wide_rows[WIDE_DIGITS+1] = WIDE_CONSTANT + wide_round;
    wide_rows[WIDE_DIGITS+1][2*WIDE_DIGITS-2] = wide_digit[WIDE_DIGITS-1][2];
  end

  // wide unit carry-save tree
  logic [WIDE_WIDTH-1:0] wide_tree [0:WIDE_LEVELS][0:WIDE_ROWS-1];

  always_comb begin
    for (int row = 0; row < WIDE_ROWS; row++) begin
      wide_tree[0][row] = wide_rows[row];
    end
    for (int level = 0; level < WIDE_LEVELS; level++) begin
      for (int row = 0; row < WIDE_ROWS; row++) begin
        wide_tree[level+1][row] = '0;
      end
      for (int group = 0; group < WIDE_ROWS / 3; group++) begin
        if (group < rows_after(WIDE_ROWS, level) / 3) begin
          wide_tree[level+1][2*group] = wide_tree[level][3*group]
                                      ^ wide_tree[level][3*group+1]
                                      ^ wide_tree[level][3*group+2];
          wide_tree[level+1][2*group+1] = ((wide_tree[level][3*group] & wide_tree[level][3*group+1])
                                        | (wide_tree[level][3*group] & wide_tree[level][3*group+2])
                                        | (wide_tree[level][3*group+1] & wide_tree[level][3*group+2])) << 1;
        end
      end
      for (int row = 0; row < WIDE_ROWS; row++) begin
        if (row >= 3 * (rows_after(WIDE_ROWS, level) / 3) && row < rows_after(WIDE_ROWS, level)) begin
          wide_tree[level+1][row-rows_after(WIDE_ROWS, level)/3] = wide_tree[level][row];
        end
      end
    end
  end

  // carry-save registers
  logic [SHORT_WIDTH-1:0] short_sum;
  logic [SHORT_WIDTH-1:0] short_carry;
  logic [WIDE_WIDTH-1:0] wide_sum;
  logic [WIDE_WIDTH-1:0] wide_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_sum <= '0;
      short_carry <= '0;
      wide_sum <= '0;
      wide_carry <= '0;
    end else begin
      if (short_issue) begin
        short_sum <= short_tree[SHORT_LEVELS][0];
        short_carry <= short_tree[SHORT_LEVELS][1];
      end
      if (wide_issue) begin
        wide_sum <= wide_tree[WIDE_LEVELS][0];
        wide_carry <= wide_tree[WIDE_LEVELS][1];
      end
    end
  end

  // resolved products
  logic signed [SHORT_WIDTH-1:0] short_product;
  logic signed [WIDE_WIDTH-1:0] wide_product;
  logic signed [20:0] park;
  logic signed [17:0] park_saturated;
  logic signed [21:0] amps;
  logic signed [15:0] amps_saturated;

  assign short_product = short_sum + short_carry;
  assign wide_product = wide_sum + wide_carry;

  assign park = 21'(short_product >>> 14);
  assign park_saturated = (park > 21'sd131071) ? 18'sd131071
                        : (park < -21'sd131072) ? -18'sd131072
                        : 18'(park);
  assign amps = 22'(wide_product >>> 16);
  assign amps_saturated = (amps > 22'sd32767) ? 16'sd32767
                        : (amps < -22'sd32768) ? -16'sd32768
                        : 16'(amps);

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
      beta <= '0;
      park_partial <= '0;
      rotation <= '0;
      id_prev <= '0;
      iq_prev <= '0;
      term <= '0;
    end else begin
      if (cycle[1]) begin
        alpha <= 18'(va) + 18'(va) - 18'(vb) - 18'(vc);
        beta <= 18'(vb) - 18'(vc);
      end
      if (cycle[3]) begin
        alpha <= 18'(short_product >>> 16);
      end
      if (cycle[4]) begin
        beta <= 18'(short_product >>> 16);
      end
      if (cycle[8] || cycle[9]) begin
        park_partial <= 32'(short_product);
      end
      if (cycle[10]) begin
        alpha <= park_saturated;
      end
      if (cycle[11]) begin
        beta <= park_saturated;
      end
      if (cycle[12] || cycle[13]) begin
        term <= 19'(short_product >>> 16);
      end
      if (cycle[2]) begin
        rotation <= 19'(wide_product >>> 12);
      end
      if (cycle[3]) begin
        id_prev <= amps_saturated;
      end
      if (cycle[4]) begin
        iq_prev <= amps_saturated;
      end
      if (cycle[5] || cycle[6]) begin
        term <= 19'(wide_product >>> 20);
      end
      if (cycle[7] || cycle[8]) begin
        term <= 19'(wide_product >>> 24);
      end
    end
  end

  // flux integration
  // d takes - resistive at E7, + rotational at E9 and + voltage with the
  // saturation into the state at E14; q follows one edge later each time
  logic subtract;
  logic signed [24:0] accumulator_sum;
  logic signed [23:0] flux_saturated;

  assign subtract = cycle[6] || cycle[7] || cycle[9];
  assign accumulator_sum = (cycle[6] || cycle[8] || cycle[13])
                         ? (subtract ? accumulator_d - 25'(term) : accumulator_d + 25'(term))
                         : (subtract ? accumulator_q - 25'(term) : accumulator_q + 25'(term));
  assign flux_saturated = (accumulator_sum > 25'sd8388607) ? 24'sd8388607
                        : (accumulator_sum < -25'sd8388608) ? -24'sd8388608
                        : 24'(accumulator_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_d <= '0;
      accumulator_q <= '0;
    end else begin
      if (cycle[1]) begin
        accumulator_d <= 25'(flux_d);
        accumulator_q <= 25'(flux_q);
      end
      if (cycle[6] || cycle[8]) begin
        accumulator_d <= accumulator_sum;
      end
      if (cycle[7] || cycle[9]) begin
        accumulator_q <= accumulator_sum;
      end
    end
  end

  // flux state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flux_d <= '0;
      flux_q <= '0;
    end else begin
      if (step_start && load_initial) begin
        flux_d <= init_flux_d;
        flux_q <= init_flux_q;
      end
      if (cycle[13]) begin
        flux_d <= flux_saturated;
      end
      if (cycle[14]) begin
        flux_q <= flux_saturated;
      end
    end
  end

endmodule
