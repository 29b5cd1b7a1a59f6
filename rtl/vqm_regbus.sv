// Register bus

module vqm_regbus
  import vqm_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // register crossing
  input  logic                       request,
  input  logic [12:2]                request_address,
  input  logic                       request_write,
  input  logic [31:0]                request_data,
  output logic                       acknowledge,
  output logic [31:0]                response_data,
  output logic                       response_error,

  // register bus, one select for each owning unit
  output logic [UNITS-1:0]           rb_select,
  output logic                       rb_write,
  output logic [12:2]                rb_addr,
  output logic [31:0]                rb_wdata,
  input  logic [UNITS-1:0]           rb_done,
  input  logic [UNITS-1:0][31:0]     rb_rdata,
  input  logic [UNITS-1:0]           rb_error
);

  logic             request_sync;
  logic             armed;
  logic             busy;
  logic             take;
  logic             decode;
  logic             issue;
  logic [UNITS-1:0] owner;
  logic [UNITS-1:0] owner_next;
  logic             unowned;
  logic             done;
  logic [31:0]      read_data;
  logic             read_error;

  // Track the request continuously. A copy cleared by the core reset would show a request that is still high as
  // low, and arm the core half for it.
  vqm_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Act on a request only after seeing it low since reset or since the last access. A request that is high when the
  // core reset ends belongs to a transfer that the AHB half ends with ERROR, and its address and data may change at
  // any time.
  assign take = request_sync && armed && !busy && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset || take) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Copy the access into the core domain
  always_ff @(posedge clk) begin
    if (take) begin
      rb_addr <= request_address;
      rb_write <= request_write;
      rb_wdata <= request_data;
    end
  end

  // Select the owning unit
  always_comb begin
    owner_next = '0;
    if (rb_addr[12] || rb_addr[11:7] == '0) begin
      owner_next[UNIT_FUSION] = 1'b1;
    end
    if (rb_addr[12:5] == 8'b0000_0100) begin
      owner_next[UNIT_DLM] = 1'b1;
    end
    if (rb_addr[12:8] == 5'b00001 && rb_addr[7:4] < 4'd6) begin
      owner_next[UNIT_TOTALS] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      decode <= 1'b0;
      issue <= 1'b0;
      unowned <= 1'b0;
      owner <= '0;
    end else begin
      decode <= take;
      issue <= decode;
      unowned <= decode && owner_next == '0;
      if (decode) begin
        owner <= owner_next;
      end
      if (take) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  assign rb_select = owner & {UNITS{issue}};

  // Collect the answer, zero for an address that no unit owns
  assign done = (rb_done != '0) || unowned;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (owner[u]) begin
        read_data |= rb_rdata[u];
        read_error |= rb_error[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      response_data <= read_data;
      response_error <= read_error;
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (done && !armed) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
