// One parity bank of the coefficient store: grid points with a[0] = D_PARITY and b[0] = Q_PARITY, in
// two macros split by b[3]. For a fetch the bank finds its own corner of the addressed cell, which is
// the far corner on any axis where its parity differs from the cell's. The half select of a read is
// registered at the edge that starts the read, so the mux can pick the data after the falling edge.
module mme_coef_bank #(
  parameter bit D_PARITY = 1'b0,
  parameter bit Q_PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // fetch
  input  logic        fetch_enable,
  input  logic [2:0]  cell_d,
  input  logic [3:0]  cell_q,
  input  logic [3:0]  word,

  // table
  input  logic        table_enable,
  input  logic        table_write,
  input  logic        table_half,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,

  output logic [31:0] read_data
);

  logic [1:0]  point_d_high;
  logic [2:0]  point_q_high;
  logic        half;
  logic [7:0]  address;
  logic        write;
  logic        access;
  logic [1:0]  macro_enable;
  logic [31:0] macro_data [2];
  logic        read_half;

  // corner of the cell held here
  // Only a[2:1] and b[3:1] are needed. Adding one to an even index leaves them alone, so they move only
  // when the cell index is odd and this bank holds the even neighbour above it.
  assign point_d_high = cell_d[2:1] + 2'(cell_d[0] && !D_PARITY);
  assign point_q_high = cell_q[3:1] + 3'(cell_q[0] && !Q_PARITY);

  // port 0 source
  always_comb begin
    if (table_enable) begin
      half = table_half;
      address = table_address;
      write = table_write;
    end else begin
      half = point_q_high[2];
      address = {point_d_high, point_q_high[1:0], word};
      write = 1'b0;
    end
  end

  assign access = fetch_enable || table_enable;
  assign macro_enable[0] = access && !half;
  assign macro_enable[1] = access && half;

  // macros
  mme_sram_256x32 u_half_0 (
    .clk          (clk),
    .enable       (macro_enable[0]),
    .write_enable (write),
    .address      (address),
    .write_data   (table_write_data),
    .read_data    (macro_data[0])
  );

  mme_sram_256x32 u_half_1 (
    .clk          (clk),
    .enable       (macro_enable[1]),
    .write_enable (write),
    .address      (address),
    .write_data   (table_write_data),
    .read_data    (macro_data[1])
  );

  // half select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (access) begin
      read_half <= half;
    end
  end

  assign read_data = read_half ? macro_data[1] : macro_data[0];

endmodule
