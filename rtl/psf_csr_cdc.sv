// ----------------------------------------------------------------------------
// psf_csr_cdc.sv  Control port registers and request/acknowledge crossing
// ----------------------------------------------------------------------------

module psf_csr_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_we,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // The module has no scan enable, so its registers use plain enables
  // rather than clock gates.

  // --------------------------------------------------------------------------
  // Configuration side
  // --------------------------------------------------------------------------

  logic        request;
  logic        held_we;
  logic [5:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_synced;
  logic        acknowledge;
  logic [31:0] read_data;

  // A request held through a configuration reset keeps its level, because
  // the core may already have performed it. Clearing it would let the core
  // see a second request when the reset ends.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      if (!csr_req) begin
        request <= 1'b0;
      end
    end else begin
      request <= csr_req;
    end
  end

  // Follows the port until the request is registered, then holds
  always_ff @(posedge cfg_clk) begin
    if (!request) begin
      held_we    <= csr_we;
      held_addr  <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  psf_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .clear (cfg_rst),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= acknowledge_synced;
    end
  end

  // Read data is stable in the core once its acknowledge is set
  always_ff @(posedge cfg_clk) begin
    if (acknowledge_synced && !csr_ack) begin
      csr_rdata <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_synced;
  logic access_pending;
  logic perform;

  // No reset on this synchronizer. A core reset must not drop a request that
  // is still high, or the transfer would be performed a second time.
  psf_sync #(
    .STAGES (2)
  ) u_req_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (request),
    .q     (request_synced)
  );

  assign perform = request_synced && !acknowledge && !access_pending && !rst;

  always_ff @(posedge clk) begin
    access_pending <= perform;
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      access_we    <= held_we;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // An access whose cycle meets a core reset is masked and left
  // unacknowledged, so it is performed once after the reset.
  assign access_valid = access_pending && !rst;

  // Acknowledge and read data are cleared only after the request has gone,
  // so a transfer performed before a core reset is not performed again.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && !request_synced) begin
      read_data <= '0;
    end else if (access_valid) begin
      read_data <= access_rdata;
    end
  end

endmodule
