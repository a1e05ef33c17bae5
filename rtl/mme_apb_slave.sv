// APB3 slave front of the bus bridge, with registered pready, pslverr and prdata.
// A transfer is passed to the bridge as soon as the bridge is idle, normally from its setup phase. The access
// phase is held with wait states until the bridge returns a response, which is presented for one cycle. While
// the APB side's copy of the core reset shows the core in reset, a transfer ends at once with an error. For the
// two edges after the APB reset releases, before that copy holds a real sample, a transfer waits.
module mme_apb_slave (
  input  logic        pclk,
  input  logic        rst_apb_n,

  // APB
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // bridge
  output logic        apb_start,
  output logic        apb_write,
  output logic [13:0] apb_address,
  output logic [31:0] apb_write_data,
  input  logic        apb_busy,
  input  logic        apb_idle,
  input  logic        apb_done,
  input  logic        apb_error,
  input  logic [31:0] apb_read_data,
  input  logic        core_ready,
  input  logic        core_known
);

  logic transfer;
  logic refuse;

  // A selected slave that is neither waiting nor answering has a new transfer. This also takes up a transfer
  // whose setup phase fell inside the APB reset release. penable is not needed, because a registered
  // response seen in the setup phase can only be presented in the access phase that follows.
  assign transfer = psel && !apb_busy && !pready;
  assign refuse = transfer && core_known && !core_ready;
  assign apb_start = transfer && core_ready && apb_idle;
  assign apb_write = pwrite;
  assign apb_address = paddr;
  assign apb_write_data = pwdata;

  // response
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (refuse) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (apb_done) begin
      pready <= 1'b1;
      pslverr <= apb_error;
      prdata <= apb_error ? '0 : apb_read_data;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

endmodule
