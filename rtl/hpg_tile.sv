// =============================================================================
// hpg_tile.sv
// Hardened pattern generator tile
// =============================================================================

module hpg_tile #(
  parameter int SEGMENTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] elem_x,
  input  logic [12:0] elem_y,
  input  logic [12:0] elem_r,
  input  logic        elem_valid,
  input  logic        elem_first,
  input  logic        scan_en,

  input  logic        casc_in_valid,
  input  logic [71:0] casc_in_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL

  output logic        casc_out_valid,
  output logic [71:0] casc_out_data,
  output logic [7:0]  scan_out,

  output logic        drive_valid,
  output logic [5:0]  drive_code
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Element valid and first flags
  // ---------------------------------------------------------------------------

  // Index k holds the element in stage Ek. Both chains stay on the
  // free-running clock so the pipeline drains and resets.
  logic [8:0] valid;
  logic [6:0] first;

  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      valid <= 9'd0;
      first <= 7'd0;
    end else begin
      valid <= {valid[7:0], elem_valid};
      first <= {first[5:0], elem_valid & elem_first};
    end
  end

  assign drive_valid = valid[8];

  // ---------------------------------------------------------------------------
  // Cascade
  // ---------------------------------------------------------------------------

  logic        coef_write;
  logic [47:0] coef_data;
  logic        seg_write;
  logic [3:0]  seg_pair;
  logic [24:0] seg_even;
  logic [24:0] seg_odd;
  logic        swap;

  hpg_tile_cascade u_cascade (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .casc_in_valid  (casc_in_valid),
    .casc_in_data   (casc_in_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_data  (casc_out_data),
    .coef_write     (coef_write),
    .coef_data      (coef_data),
    .seg_write      (seg_write),
    .seg_pair       (seg_pair),
    .seg_even       (seg_even),
    .seg_odd        (seg_odd),
    .swap           (swap)
  );

  // ---------------------------------------------------------------------------
  // Element pipeline
  // ---------------------------------------------------------------------------

  logic [15:0] phase;
  logic [11:0] depth;
  logic [11:0] target;

  hpg_tile_phase u_phase (
    .clk        (clk),
    .scan_en    (scan_en),
    .elem_valid (elem_valid),
    .elem_first (elem_first),
    .elem_x     (elem_x),
    .elem_y     (elem_y),
    .elem_r     (elem_r),
    .coef_write (coef_write),
    .coef_data  (coef_data),
    .valid_e0   (valid[0]),
    .valid_e1   (valid[1]),
    .phase      (phase)
  );

  hpg_tile_cosine u_cosine (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid_e2 (valid[2]),
    .valid_e3 (valid[3]),
    .phase    (phase),
    .depth    (depth)
  );

  hpg_tile_curve #(
    .SEGMENTS (SEGMENTS)
  ) u_curve (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .scan_en   (scan_en),
    .seg_write (seg_write),
    .seg_pair  (seg_pair),
    .seg_even  (seg_even),
    .seg_odd   (seg_odd),
    .swap      (swap),
    .first_e3  (first[3]),
    .valid_e4  (valid[4]),
    .valid_e5  (valid[5]),
    .depth     (depth),
    .target    (target)
  );

  hpg_tile_quant u_quant (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .valid_e6   (valid[6]),
    .first_e6   (first[6]),
    .valid_e7   (valid[7]),
    .target     (target),
    .drive_code (drive_code)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis, so the RTL only ties the outputs.
  assign scan_out = 8'd0;

endmodule
