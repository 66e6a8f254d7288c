// =============================================================================
// hpg_tile_cascade.sv
// Cascade hop and message decode
// =============================================================================

module hpg_tile_cascade (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        casc_in_valid,
  input  logic [71:0] casc_in_data,

  output logic        casc_out_valid,
  output logic [71:0] casc_out_data,

  output logic        coef_write,
  output logic [47:0] coef_data,
  output logic        seg_write,
  output logic [3:0]  seg_pair,
  output logic [24:0] seg_even,
  output logic [24:0] seg_odd,
  output logic        swap
);

  localparam logic [3:0] KIND_COEF = 4'd1;
  localparam logic [3:0] KIND_SEG  = 4'd2;
  localparam logic [3:0] KIND_SWAP = 4'd3;

  // ---------------------------------------------------------------------------
  // South input register
  // ---------------------------------------------------------------------------

  // The data register runs on the free-running clock. A gate enabled by
  // casc_in_valid would put the pin on a clock-gate enable, whose clock
  // arrives early, inside the short input budget of the hop.
  logic        south_valid;
  logic [71:0] south_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= casc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    south_data <= casc_in_data;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // Messages act from the south register, one edge after capture, so that no
  // input pin reaches a clock-gate enable or a configuration register.

  logic [3:0]  kind;
  logic [3:0]  hops;
  logic [63:0] payload;
  logic        unicast;
  logic        arrived;

  assign kind    = south_data[71:68];
  assign hops    = south_data[67:64];
  assign payload = south_data[63:0];
  assign unicast = (kind == KIND_SEG);
  assign arrived = (hops == 4'd0);

  assign coef_write = south_valid & (kind == KIND_COEF);
  assign coef_data  = payload[47:0];
  assign seg_write  = south_valid & unicast & arrived;
  assign seg_pair   = payload[28:25];
  assign seg_even   = payload[24:0];
  assign seg_odd    = payload[56:32];
  assign swap       = south_valid & (kind == KIND_SWAP);

  // ---------------------------------------------------------------------------
  // North output register
  // ---------------------------------------------------------------------------

  logic        forward_valid;
  logic [71:0] forward_data;

  assign forward_valid = south_valid & ~(unicast & arrived);
  assign forward_data  = unicast ? {kind, hops - 4'd1, payload} : south_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      casc_out_valid <= 1'b0;
      casc_out_data  <= 72'd0;
    end else begin
      casc_out_valid <= forward_valid;
      casc_out_data  <= forward_valid ? forward_data : 72'd0;
    end
  end

endmodule
