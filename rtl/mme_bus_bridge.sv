// APB to core crossing with a four-phase request and acknowledge.
// The pclk side captures address, write data and direction, raises the request and holds all of them until
// it sees the acknowledge. The core side runs one access per rising request, stores the response and raises
// the acknowledge, which it drops only after the request has fallen. The held fields and the response have no
// reset, so a reset of one side never changes a value that the other side may be sampling.
module mme_bus_bridge (
  // pclk side
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        apb_start,
  input  logic        apb_write,
  input  logic [13:0] apb_address,
  input  logic [31:0] apb_write_data,
  output logic        apb_busy,
  output logic        apb_idle,
  output logic        apb_done,
  output logic        apb_error,
  output logic [31:0] apb_read_data,
  output logic        core_ready,
  output logic        core_known,

  // core side
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        bus_request,
  output logic        bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data
);

  logic        request;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_seen;

  logic        request_seen;
  logic        busy;
  logic        finish;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_read_data;

  // pclk side synchronisers
  mme_sync u_sync_acknowledge (
    .clk(pclk),
    .rst_n(rst_apb_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // The copy of the core reset starts at "core in reset", and its first real sample arrives two edges after
  // the APB reset releases. Until then core_known is 0 and the slave neither starts nor refuses an access,
  // so that no access is sent to a core in reset and none is refused while the core runs.
  mme_sync u_sync_core_ready (
    .clk(pclk),
    .rst_n(rst_apb_n),
    .d(rst_core_n),
    .q(core_ready)
  );

  mme_sync u_sync_core_known (
    .clk(pclk),
    .rst_n(rst_apb_n),
    .d(1'b1),
    .q(core_known)
  );

  // request
  assign apb_busy = request;
  assign apb_idle = !request && !acknowledge_seen;
  assign apb_done = request && (acknowledge_seen || !core_ready);

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request <= 1'b0;
    end else if (apb_start) begin
      request <= 1'b1;
    end else if (apb_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_start) begin
      held_write <= apb_write;
      held_address <= apb_address;
      held_write_data <= apb_write_data;
    end
  end

  // response
  // A request that ends because the core went into reset gets an error.
  assign apb_error = acknowledge_seen ? response_error : 1'b1;
  assign apb_read_data = response_read_data;

  // core side
  mme_sync u_sync_request (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_seen)
  );

  assign bus_request = request_seen && !busy && !acknowledge;
  assign bus_write = held_write;
  assign bus_address = held_address;
  assign bus_write_data = held_write_data;
  assign finish = (bus_request || busy) && bus_done;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end else if (bus_request) begin
        busy <= 1'b1;
      end

      // A request withdrawn by presetn during an access is not acknowledged. Its access still completes.
      if (finish) begin
        acknowledge <= request_seen;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_error <= bus_error;
      response_read_data <= bus_read_data;
    end
  end

endmodule
