// =============================================================================
// hpg_tile_quant.sv
// Error-diffusion quantizer and drive register, E7 and E8
// =============================================================================

module hpg_tile_quant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        valid_e6,
  input  logic        first_e6,
  input  logic        valid_e7,

  input  logic [11:0] target,

  output logic [5:0]  drive_code
);

  // ---------------------------------------------------------------------------
  // E7 quantizer
  // ---------------------------------------------------------------------------

  // The residual is held plus 32, which keeps it positive on 17 bits and
  // folds the code rounding into the loop sum. A first element starts from
  // 32, a residual of zero.
  logic [16:0] residual;
  logic [16:0] carried;
  logic [17:0] level;
  logic        saturated;
  logic [5:0]  code_next;
  logic [16:0] residual_next;

  assign carried   = first_e6 ? 17'd32 : residual;
  assign level     = 18'(target) + 18'(carried);
  assign saturated = (level[17:12] != 6'd0) | (level[11:6] == 6'h3F);
  assign code_next = saturated ? 6'h3F : level[11:6];

  // Above the code range the excess over code 63 stays in the residual. The
  // low six bits are the same in both cases.
  logic [10:0] excess;

  assign excess        = level[16:6] - 11'd63;
  assign residual_next = {saturated ? excess : 11'd0, level[5:0]};

  logic       e7_clk;
  logic [5:0] code_e7;

  hpg_clock_gate u_e7_gate (
    .clk         (clk),
    .enable      (valid_e6),
    .test_enable (scan_en),
    .gated_clk   (e7_clk)
  );

  always_ff @(posedge e7_clk) begin
    residual <= residual_next;
    code_e7  <= code_next;
  end

  // ---------------------------------------------------------------------------
  // E8 drive register
  // ---------------------------------------------------------------------------

  // Kept on the free-running clock and cleared with the valid, so the east
  // port is driven straight from the register and reads zero when idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drive_code <= 6'd0;
    end else begin
      drive_code <= valid_e7 ? code_e7 : 6'd0;
    end
  end

endmodule
