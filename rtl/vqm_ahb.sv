// AHB-Lite slave

module vqm_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [12:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // register crossing
  input  logic        core_reset,
  output logic        request,
  output logic [12:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        accept;
  logic        pending;
  logic        launch;
  logic        waiting;
  logic        answer;
  logic [12:2] address_phase;
  logic        write_phase;

  // Keep both synchronizers out of hresetn. They must show the core half's real state right after an AHB reset,
  // and a cleared copy of the acknowledge would let a new request start under a cut transfer's acknowledge.
  vqm_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  vqm_sync u_core_reset_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  // Take a transfer in its address phase
  assign accept = hsel && htrans_active && hready;
  assign pending = !hreadyout && !hresp && !waiting;

  always_ff @(posedge hclk) begin
    if (accept) begin
      address_phase <= haddr;
      write_phase <= hwrite;
    end
  end

  // Raise a request only once the last one has finished its handshake
  assign launch = pending && hresetn && !core_in_reset && !request && !acknowledge_sync;

  // Load the holding registers only as the request rises, so they stay still while the core half may read them
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_address <= address_phase;
      request_write <= write_phase;
      request_data <= hwdata;
    end
  end

  // Hold a request until its acknowledge, whatever hresetn does. An hresetn pulse only drops the transfer's claim
  // on the answer, so the core half always sees the request fall after its access, and a new request always waits
  // for the old one's acknowledge to fall.
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  assign answer = waiting && request && acknowledge_sync;

  // Wait for the core half, or end with ERROR when the core domain is in reset or refuses the access
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
    end else if (hreadyout) begin
      hresp <= 1'b0;
      if (accept) begin
        hreadyout <= 1'b0;
      end
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (core_in_reset) begin
      hresp <= 1'b1;
      waiting <= 1'b0;
    end else if (answer) begin
      waiting <= 1'b0;
      hresp <= response_error;
      hreadyout <= !response_error;
    end else if (launch) begin
      waiting <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (answer) begin
      hrdata <= response_data;
    end
  end

endmodule
