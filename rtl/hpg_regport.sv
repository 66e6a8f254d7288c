// =============================================================================
// hpg_regport.sv
// Register port, configuration side of the crossing
// =============================================================================

module hpg_regport (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  logic ack_seen;
  logic start;
  logic finish;
  logic release_ack;

  hpg_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A new transfer waits for the acknowledge of the previous one to fall, so
  // a stale acknowledge is never paired with the next request.
  assign start       = cfg_rst_n && reg_req && !reg_ack && !cross_req && !ack_seen;
  assign finish      = cross_req && ack_seen;
  assign release_ack = reg_ack && !reg_req;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (start) begin
      cross_req <= 1'b1;
    end else if (finish) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b1;
      reg_rdata <= cross_rdata;
    end else if (release_ack) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cross_write <= reg_write;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

endmodule
