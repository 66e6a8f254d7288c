// =============================================================================
// hpg_reg_target.sv
// Register port, compute side of the crossing
// =============================================================================

module hpg_reg_target (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request_seen;
  logic abandoned;
  logic capture;
  logic complete;

  hpg_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (request_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  assign capture  = request_seen && !cross_ack && !access_valid;
  assign complete = access_valid && access_done;

  // A request seen low while the access is pending was dropped by a
  // configuration reset. The access still completes, but no acknowledge is
  // raised for it, because the configuration side may already hold a new
  // request that this acknowledge would wrongly answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      cross_ack    <= 1'b0;
      abandoned    <= 1'b0;
    end else if (capture) begin
      access_valid <= 1'b1;
    end else if (complete) begin
      access_valid <= 1'b0;
      cross_ack    <= request_seen && !abandoned;
      abandoned    <= 1'b0;
    end else if (access_valid && !request_seen) begin
      abandoned    <= 1'b1;
    end else if (cross_ack && !request_seen) begin
      cross_ack    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Access and read data registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= cross_write;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      cross_rdata <= access_rdata;
    end
  end

endmodule
