// =============================================================================
// hpg_tile_curve.sv
// Curve banks and response curve, stages E5 and E6
// =============================================================================

module hpg_tile_curve #(
  parameter int SEGMENTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seg_write,
  input  logic [3:0]  seg_pair,
  input  logic [24:0] seg_even,
  input  logic [24:0] seg_odd,
  input  logic        swap,

  input  logic        first_e3,
  input  logic        valid_e4,
  input  logic        valid_e5,

  input  logic [11:0] depth,

  output logic [11:0] target
);

  localparam int INDEX_BITS = $clog2(SEGMENTS);
  localparam int FRACTION   = 12 - INDEX_BITS;
  localparam int DIGITS     = FRACTION / 2 + 1;
  localparam int WIDTH      = FRACTION + 14;
  localparam int ROWS       = DIGITS + 1;

  // ---------------------------------------------------------------------------
  // Row arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [WIDTH-1:0] booth_select(
    input logic [WIDTH-1:0] multiplicand,
    input logic [2:0]       window
  );
    logic             one;
    logic             two;
    logic [WIDTH-1:0] magnitude;

    one       = window[1] ^ window[0];
    two       = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    magnitude = ({WIDTH{one}} & multiplicand) | ({WIDTH{two}} & {multiplicand[WIDTH-2:0], 1'b0});
    return magnitude ^ {WIDTH{window[2]}};
  endfunction

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank select and armed exchange
  // ---------------------------------------------------------------------------

  logic active_bank;
  logic armed;
  logic perform;

  assign perform = first_e3 & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      armed       <= 1'b0;
    end else begin
      active_bank <= active_bank ^ perform;
      armed       <= swap | (armed & ~perform);
    end
  end

  // ---------------------------------------------------------------------------
  // Curve banks
  // ---------------------------------------------------------------------------

  // Record {slope[12:0], base[11:0]}
  logic [24:0] records [2][SEGMENTS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic        write;
      logic        segment_clk;
      logic [24:0] stored;

      assign write = seg_write & (seg_pair == 4'(segment / 2)) & (active_bank != 1'(bank));

      hpg_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        stored <= (segment % 2 == 0) ? seg_even : seg_odd;
      end

      assign records[bank][segment] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // E5 segment select and bank read
  // ---------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] selected;
  logic [24:0]           record;

  assign selected = depth[11:FRACTION];
  assign record   = active_bank ? records[1][selected] : records[0][selected];

  logic                e5_clk;
  logic [11:0]         base_e5;
  logic [12:0]         slope_e5;
  logic [FRACTION-1:0] fraction_e5;

  hpg_clock_gate u_e5_gate (
    .clk         (clk),
    .enable      (valid_e4),
    .test_enable (scan_en),
    .gated_clk   (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    base_e5     <= record[11:0];
    slope_e5    <= record[24:12];
    fraction_e5 <= depth[FRACTION-1:0];
  end

  // ---------------------------------------------------------------------------
  // E6 slope times fraction plus base
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]  slope;
  logic [2*DIGITS:0] windows;
  logic [WIDTH-1:0]  rows [ROWS];

  assign slope   = WIDTH'(signed'(slope_e5));
  assign windows = (2 * DIGITS + 1)'({fraction_e5, 1'b0});

  // The fraction is unsigned, so the top digit is never negative and every
  // negate bit fits in the next row. The last row holds the base and the
  // rounding constant.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       window;
    logic [WIDTH-1:0] product;

    assign window  = windows[2*digit+2 -: 3];
    assign product = booth_select(slope, window) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = product;
    end else begin : g_next
      assign rows[digit] = product | (WIDTH'(windows[2*digit]) << (2 * digit - 2));
    end
  end

  assign rows[ROWS-1] = (WIDTH'(base_e5) << FRACTION) | (WIDTH'(1) << (FRACTION - 1));

  // 4:2 compression of the first four rows
  logic [WIDTH-1:0] level1_sum;
  logic [WIDTH-1:0] level1_carry;
  logic [WIDTH-1:0] level2_sum;
  logic [WIDTH-1:0] level2_carry;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  assign level1_sum   = csa_sum(rows[0], rows[1], rows[2]);
  assign level1_carry = csa_carry(rows[0], rows[1], rows[2]);
  assign level2_sum   = csa_sum(level1_sum, level1_carry, rows[3]);
  assign level2_carry = csa_carry(level1_sum, level1_carry, rows[3]);

  if (ROWS == 5) begin : g_five_rows
    assign sum_row   = csa_sum(level2_sum, level2_carry, rows[4]);
    assign carry_row = csa_carry(level2_sum, level2_carry, rows[4]);
  end else begin : g_six_rows
    logic [WIDTH-1:0] level3_sum;
    logic [WIDTH-1:0] level3_carry;

    assign level3_sum   = csa_sum(rows[4], rows[5], level2_sum);
    assign level3_carry = csa_carry(rows[4], rows[5], level2_sum);
    assign sum_row      = csa_sum(level3_sum, level3_carry, level2_carry);
    assign carry_row    = csa_carry(level3_sum, level3_carry, level2_carry);
  end

  // Curve value on 14 signed bits, then clamped to 0 to 4095
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0]      value;
  logic [11:0]      target_next;

  assign total       = sum_row + carry_row;
  assign value       = total[WIDTH-1:FRACTION];
  assign target_next = value[13] ? 12'd0 : (value[11:0] | {12{value[12]}});

  logic e6_clk;

  hpg_clock_gate u_e6_gate (
    .clk         (clk),
    .enable      (valid_e5),
    .test_enable (scan_en),
    .gated_clk   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    target <= target_next;
  end

endmodule
