// =============================================================================
// hpg_tile_phase.sv
// Element phase, stages E0 to E2
// =============================================================================

module hpg_tile_phase (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        elem_valid,
  input  logic        elem_first,
  input  logic [12:0] elem_x,
  input  logic [12:0] elem_y,
  input  logic [12:0] elem_r,

  input  logic        coef_write,
  input  logic [47:0] coef_data,

  input  logic        valid_e0,
  input  logic        valid_e1,

  output logic [15:0] phase
);

  localparam int DIGITS = 7;
  localparam int ROWS   = 3 * DIGITS + 1;

  // ---------------------------------------------------------------------------
  // Row arithmetic
  // ---------------------------------------------------------------------------

  // Booth digit from the window {b[2i+1], b[2i], b[2i-1]}. The result is the
  // inverted magnitude when negative, so the caller adds the negate bit.
  function automatic logic [19:0] booth_select(
    input logic [19:0] multiplicand,
    input logic [2:0]  window,
    input logic        negate
  );
    logic        one;
    logic        two;
    logic [19:0] magnitude;

    one       = window[1] ^ window[0];
    two       = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    magnitude = ({20{one}} & multiplicand) | ({20{two}} & {multiplicand[18:0], 1'b0});
    return magnitude ^ {20{negate}};
  endfunction

  function automatic logic [19:0] csa_sum(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [19:0] csa_carry(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient sets
  // ---------------------------------------------------------------------------

  logic        shadow_clk;
  logic        active_clk;
  logic        active_load;
  logic [47:0] shadow_coef;
  logic [47:0] active_coef;

  hpg_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (coef_write),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_coef <= coef_data;
  end

  assign active_load = elem_valid & elem_first;

  hpg_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_coef <= shadow_coef;
  end

  // ---------------------------------------------------------------------------
  // E0 input register
  // ---------------------------------------------------------------------------

  logic        e0_clk;
  logic [12:0] x_e0;
  logic [12:0] y_e0;
  logic [12:0] r_e0;

  hpg_clock_gate u_e0_gate (
    .clk         (clk),
    .enable      (elem_valid),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    x_e0 <= elem_x;
    y_e0 <= elem_y;
    r_e0 <= elem_r;
  end

  // ---------------------------------------------------------------------------
  // E1 Booth recoding and first compression
  // ---------------------------------------------------------------------------

  logic [19:0] beta;
  logic [19:0] kx;
  logic [19:0] ky;
  logic [14:0] r_windows;
  logic [14:0] x_windows;
  logic [14:0] y_windows;

  assign beta = {{4{active_coef[47]}}, active_coef[47:32]};
  assign kx   = {{4{active_coef[31]}}, active_coef[31:16]};
  assign ky   = {{4{active_coef[15]}}, active_coef[15:0]};

  assign r_windows = {1'b0, r_e0, 1'b0};
  assign x_windows = {x_e0[12], x_e0, 1'b0};
  assign y_windows = {y_e0[12], y_e0, 1'b0};

  // Products and negate bits, with every digit of kx*x and ky*y negated.
  // Only the low 20 bits of each product are built, because the sum wraps at
  // one turn.
  logic [19:0] r_products [DIGITS];
  logic [19:0] x_products [DIGITS];
  logic [19:0] y_products [DIGITS];
  logic        r_negates  [DIGITS];
  logic        x_negates  [DIGITS];
  logic        y_negates  [DIGITS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] r_window;
    logic [2:0] x_window;
    logic [2:0] y_window;

    assign r_window = r_windows[2*digit+2 -: 3];
    assign x_window = x_windows[2*digit+2 -: 3];
    assign y_window = y_windows[2*digit+2 -: 3];

    assign r_negates[digit] = r_window[2];
    assign x_negates[digit] = ~x_window[2];
    assign y_negates[digit] = ~y_window[2];

    assign r_products[digit] = booth_select(beta, r_window, r_negates[digit]) << (2 * digit);
    assign x_products[digit] = booth_select(kx, x_window, x_negates[digit]) << (2 * digit);
    assign y_products[digit] = booth_select(ky, y_window, y_negates[digit]) << (2 * digit);
  end

  // Each negate bit sits in the empty low columns of the next row of its own
  // product. The last digit of r is never negative. The last negate bits of
  // x and y share column 12, so they enter as their two-bit sum, with the
  // phase rounding constant in column 3.
  logic [19:0] rows [ROWS];

  assign rows[0] = r_products[0];
  assign rows[1] = x_products[0];
  assign rows[2] = y_products[0];

  for (genvar digit = 1; digit < DIGITS; digit++) begin : g_row
    assign rows[3*digit]   = r_products[digit] | (20'(r_negates[digit-1]) << (2 * digit - 2));
    assign rows[3*digit+1] = x_products[digit] | (20'(x_negates[digit-1]) << (2 * digit - 2));
    assign rows[3*digit+2] = y_products[digit] | (20'(y_negates[digit-1]) << (2 * digit - 2));
  end

  assign rows[ROWS-1] = {6'b0, x_negates[DIGITS-1] & y_negates[DIGITS-1],
                         x_negates[DIGITS-1] ^ y_negates[DIGITS-1], 8'b0, 1'b1, 3'b0};

  // 22 rows to 12 in one level of 4:2 compressors
  logic [19:0] level1 [12];

  for (genvar group = 0; group < 5; group++) begin : g_level1
    logic [19:0] sum;
    logic [19:0] carry;

    assign sum   = csa_sum(rows[4*group], rows[4*group+1], rows[4*group+2]);
    assign carry = csa_carry(rows[4*group], rows[4*group+1], rows[4*group+2]);

    assign level1[2*group]   = csa_sum(sum, carry, rows[4*group+3]);
    assign level1[2*group+1] = csa_carry(sum, carry, rows[4*group+3]);
  end

  assign level1[10] = rows[20];
  assign level1[11] = rows[21];

  // 12 rows to 6
  logic [5:0][19:0] level2;

  for (genvar group = 0; group < 3; group++) begin : g_level2
    logic [19:0] sum;
    logic [19:0] carry;

    assign sum   = csa_sum(level1[4*group], level1[4*group+1], level1[4*group+2]);
    assign carry = csa_carry(level1[4*group], level1[4*group+1], level1[4*group+2]);

    assign level2[2*group]   = csa_sum(sum, carry, level1[4*group+3]);
    assign level2[2*group+1] = csa_carry(sum, carry, level1[4*group+3]);
  end

  logic             e1_clk;
  logic [5:0][19:0] rows_e1;

  hpg_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (valid_e0),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    rows_e1 <= level2;
  end

  // ---------------------------------------------------------------------------
  // E2 final compression, carry-propagate add and rounding
  // ---------------------------------------------------------------------------

  // 6 rows to 4, then 4 to 2
  logic [19:0] level3 [4];
  logic [19:0] level3_sum;
  logic [19:0] level3_carry;
  logic [19:0] level4_sum;
  logic [19:0] level4_carry;
  logic [19:0] partial_sum;
  logic [19:0] partial_carry;

  assign level3_sum   = csa_sum(rows_e1[0], rows_e1[1], rows_e1[2]);
  assign level3_carry = csa_carry(rows_e1[0], rows_e1[1], rows_e1[2]);
  assign level3[0]    = csa_sum(level3_sum, level3_carry, rows_e1[3]);
  assign level3[1]    = csa_carry(level3_sum, level3_carry, rows_e1[3]);
  assign level3[2]    = rows_e1[4];
  assign level3[3]    = rows_e1[5];

  assign level4_sum    = csa_sum(level3[0], level3[1], level3[2]);
  assign level4_carry  = csa_carry(level3[0], level3[1], level3[2]);
  assign partial_sum   = csa_sum(level4_sum, level4_carry, level3[3]);
  assign partial_carry = csa_carry(level4_sum, level4_carry, level3[3]);

  // The rounding constant is already in the tree, so the phase is the upper
  // 16 bits of the sum.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] phase_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign phase_sum = partial_sum + partial_carry;

  logic e2_clk;

  hpg_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (valid_e1),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    phase <= phase_sum[19:4];
  end

endmodule
