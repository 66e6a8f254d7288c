// =============================================================================
// hpg_regs_stub.sv
// Register file stand-in with free completion time
// =============================================================================

module hpg_regs_stub #(
  parameter int LIMIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        finish,
  input  logic [31:0] read_value,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  logic [2:0] waited;

  always_ff @(posedge clk) begin
    if (!rst_n || !access_valid || access_done) begin
      waited <= '0;
    end else if (waited != 3'd7) begin
      waited <= waited + 3'd1;
    end
  end

  // LIMIT = 0 leaves the completion time unbounded.
  assign access_done  = access_valid && (finish || (LIMIT != 0 && waited >= LIMIT));
  assign access_rdata = read_value;

endmodule
