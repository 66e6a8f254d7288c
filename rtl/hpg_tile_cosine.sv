// =============================================================================
// hpg_tile_cosine.sv
// Cosine interpolation and depth, stages E3 and E4
// =============================================================================

module hpg_tile_cosine (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        valid_e2,
  input  logic        valid_e3,

  input  logic [15:0] phase,

  output logic [11:0] depth
);

  // ---------------------------------------------------------------------------
  // Row arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [20:0] csa_sum(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [20:0] csa_carry(
    input logic [20:0] a,
    input logic [20:0] b,
    input logic [20:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // E3 quadrant fold and table read
  // ---------------------------------------------------------------------------

  // The table is read with the upper phase byte and holds the fold already.
  // It returns the depth offset of the nearer entry and the step to the
  // entry on the far side of the angle.
  logic [12:0] offset;
  logic [5:0]  step;
  logic [7:0]  step_triple;

  hpg_tile_cosine_table u_table (
    .index       (phase[15:8]),
    .offset      (offset),
    .step        (step),
    .step_triple (step_triple)
  );

  logic        e3_clk;
  logic [12:0] offset_e3;
  logic [5:0]  step_e3;
  logic [7:0]  step_triple_e3;
  logic [7:0]  fraction_e3;
  logic [1:0]  quadrant_e3;

  hpg_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (valid_e2),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    offset_e3      <= offset;
    step_e3        <= step;
    step_triple_e3 <= step_triple;
    fraction_e3    <= phase[7:0];
    quadrant_e3    <= phase[15:14];
  end

  // ---------------------------------------------------------------------------
  // E4 interpolation, depth offset and saturation
  // ---------------------------------------------------------------------------

  // Step times fraction in radix 4, one row a fraction pair
  logic [20:0] products [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [1:0] select;
    logic [7:0] multiple;

    assign select = fraction_e3[2*pair+1 -: 2];

    always_comb begin
      case (select)
        2'd0: multiple = 8'd0;
        2'd1: multiple = {2'b0, step_e3};
        2'd2: multiple = {1'b0, step_e3, 1'b0};
        2'd3: multiple = step_triple_e3;
      endcase
    end

    assign products[pair] = 21'(multiple) << (2 * pair);
  end

  // The offset is inverted in quadrants 0 and 1, where the rounded step is
  // subtracted, so one sum serves all four quadrants. The rounding constant
  // is 128 when the angle runs backwards (odd quadrant) and 127 otherwise.
  logic [20:0] offset_row;
  logic [20:0] level1_sum;
  logic [20:0] level1_carry;
  logic [20:0] level2_sum;
  logic [20:0] level2_carry;
  logic [20:0] level3_sum;
  logic [20:0] level3_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] total;
  // verilator lint_on UNUSEDSIGNAL

  assign offset_row = {offset_e3, quadrant_e3[0], {7{~quadrant_e3[0]}}};

  assign level1_sum   = csa_sum(products[0], products[1], products[2]);
  assign level1_carry = csa_carry(products[0], products[1], products[2]);
  assign level2_sum   = csa_sum(level1_sum, level1_carry, products[3]);
  assign level2_carry = csa_carry(level1_sum, level1_carry, products[3]);
  assign level3_sum   = csa_sum(level2_sum, level2_carry, offset_row);
  assign level3_carry = csa_carry(level2_sum, level2_carry, offset_row);

  assign total = level3_sum + level3_carry;

  logic [12:0] level;
  logic [11:0] depth_next;

  assign level      = quadrant_e3[1] ? total[20:8] : ~total[20:8];
  assign depth_next = level[11:0] | {12{level[12]}};

  logic e4_clk;

  hpg_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    depth <= depth_next;
  end

endmodule
