// One sky130_sram_1kbyte_1rw1r_32x256_8 macro, port 0 only, with active-high controls.
module mme_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 is never used. Its select is held high and its clock and address are tied low, so the
  // read port neither toggles nor loads the clock tree.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!enable),
    .web0   (!write_enable),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
