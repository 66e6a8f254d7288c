// =============================================================================
// hpg_blend.sv
// Curve SRAM access and temperature blend of curves
// =============================================================================

module hpg_blend #(
  parameter int SEGMENTS = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             update_start,
  input  logic [11:0][7:0] temperatures,
  output logic             active,

  output logic             seg_valid,
  output logic [3:0]       seg_tile,
  output logic [63:0]      seg_payload,
  output logic             seg_last,
  input  logic             seg_taken,

  input  logic             curve_request,
  input  logic             curve_write,
  input  logic [7:0]       curve_word,
  input  logic [63:0]      curve_wdata,
  output logic             curve_grant,
  output logic             curve_read_valid,
  output logic [63:0]      curve_read_data,

  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [63:0]      ram_wdata,
  input  logic [63:0]      ram_rdata
);

  localparam int         TILES     = 12;
  localparam int         DEPTH     = 4;
  localparam logic [3:0] LAST_TILE = 4'(TILES - 1);
  localparam logic [3:0] LAST_PAIR = 4'(SEGMENTS / 2 - 1);

  // a queued SEG is {tile, pair, slope odd, base odd, slope even, base even}
  typedef struct packed {
    logic [3:0]  tile;
    logic [3:0]  pair;
    logic [12:0] slope_odd;
    logic [11:0] base_odd;
    logic [12:0] slope_even;
    logic [11:0] base_even;
  } seg_t;

  // tile, pair and weight travel with each pair of reads
  typedef struct packed {
    logic [3:0] tile;
    logic [3:0] pair;
    logic [3:0] weight;
  } tag_t;

  logic                  issuing;
  logic                  read_upper;
  logic [3:0]            tile;
  logic [3:0]            pair;
  logic [2:0]            outstanding;
  logic [7:0]            temperature;
  logic [3:0]            lower_curve;
  logic [3:0]            upper_curve;
  logic                  blend_read;
  logic                  issue_lower;
  logic                  issue_upper;
  logic                  last_pair;

  logic                  ram_port_read;
  logic                  ram_lower;
  logic                  ram_upper;
  logic                  data_lower;
  logic                  data_upper;
  logic                  upper_valid;
  logic                  diff_valid;
  tag_t                  issue_tag;
  tag_t                  lower_tag;
  tag_t                  diff_tag;

  logic [11:0]           read_base_even;
  logic [12:0]           read_slope_even;
  logic [11:0]           read_base_odd;
  logic [12:0]           read_slope_odd;
  logic [11:0]           lower_base_even;
  logic [12:0]           lower_slope_even;
  logic [11:0]           lower_base_odd;
  logic [12:0]           lower_slope_odd;
  logic [11:0]           upper_base_even;
  logic [12:0]           upper_slope_even;
  logic [11:0]           upper_base_odd;
  logic [12:0]           upper_slope_odd;
  logic [11:0]           carry_base_even;
  logic [12:0]           carry_slope_even;
  logic [11:0]           carry_base_odd;
  logic [12:0]           carry_slope_odd;
  logic [13:0]           diff_base_even;
  logic [13:0]           diff_slope_even;
  logic [13:0]           diff_base_odd;
  logic [13:0]           diff_slope_odd;

  seg_t                  blended;
  seg_t [DEPTH-1:0]      queue;
  seg_t                  head;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            queued;

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  // Each pair takes a read of the lower and then of the upper curve. A new
  // pair starts only while fewer than DEPTH pairs are in flight or queued,
  // so the queue never overflows when the cascade holds SEG messages back.
  assign temperature = temperatures[tile];
  assign lower_curve = temperature[7:4];
  assign upper_curve = (lower_curve == 4'd15) ? 4'd15 : lower_curve + 4'd1;
  assign last_pair   = (tile == LAST_TILE) && (pair == LAST_PAIR);

  // Register-port accesses take the SRAM first and stall the blend.
  assign curve_grant = curve_request;
  assign blend_read  = issuing && !curve_request && (read_upper || outstanding != 3'(DEPTH));
  assign issue_lower = blend_read && !read_upper;
  assign issue_upper = blend_read && read_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      read_upper <= 1'b0;
      tile       <= '0;
      pair       <= '0;
    end else if (update_start) begin
      issuing    <= 1'b1;
      read_upper <= 1'b0;
      tile       <= '0;
      pair       <= '0;
    end else if (issue_lower) begin
      read_upper <= 1'b1;
    end else if (issue_upper) begin
      read_upper <= 1'b0;
      issuing    <= !last_pair;
      if (pair != LAST_PAIR) begin
        pair <= pair + 4'd1;
      end else begin
        pair <= '0;
        tile <= last_pair ? 4'd0 : tile + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (issue_lower && !seg_taken) begin
      outstanding <= outstanding + 3'd1;
    end else if (seg_taken && !issue_lower) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  assign active = issuing || (outstanding != 3'd0);

  // Held from the lower read until its data is captured, which is always
  // before the next lower read can change it.
  always_ff @(posedge clk) begin
    if (issue_lower) begin
      issue_tag.tile   <= tile;
      issue_tag.pair   <= pair;
      issue_tag.weight <= temperature[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce        <= 1'b0;
      ram_we        <= 1'b0;
      ram_port_read <= 1'b0;
      ram_lower     <= 1'b0;
      ram_upper     <= 1'b0;
    end else begin
      ram_ce        <= curve_request || blend_read;
      ram_we        <= curve_request && curve_write;
      ram_port_read <= curve_request && !curve_write;
      ram_lower     <= issue_lower;
      ram_upper     <= issue_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (curve_request) begin
      ram_addr <= curve_word;
    end else if (read_upper) begin
      ram_addr <= {upper_curve, pair};
    end else begin
      ram_addr <= {lower_curve, pair};
    end
  end

  always_ff @(posedge clk) begin
    if (curve_request && curve_write) begin
      ram_wdata <= curve_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      curve_read_valid <= 1'b0;
      data_lower       <= 1'b0;
      data_upper       <= 1'b0;
      upper_valid      <= 1'b0;
      diff_valid       <= 1'b0;
    end else begin
      curve_read_valid <= ram_port_read;
      data_lower       <= ram_lower;
      data_upper       <= ram_upper;
      upper_valid      <= data_upper;
      diff_valid       <= upper_valid;
    end
  end

  assign curve_read_data = ram_rdata;

  // segment records are {7'b0, slope[12:0], base[11:0]}
  assign read_base_even  = ram_rdata[11:0];
  assign read_slope_even = ram_rdata[24:12];
  assign read_base_odd   = ram_rdata[43:32];
  assign read_slope_odd  = ram_rdata[56:44];

  always_ff @(posedge clk) begin
    if (data_lower) begin
      lower_base_even  <= read_base_even;
      lower_slope_even <= read_slope_even;
      lower_base_odd   <= read_base_odd;
      lower_slope_odd  <= read_slope_odd;
      lower_tag        <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (data_upper) begin
      upper_base_even  <= read_base_even;
      upper_slope_even <= read_slope_even;
      upper_base_odd   <= read_base_odd;
      upper_slope_odd  <= read_slope_odd;
    end
  end

  // ---------------------------------------------------------------------------
  // Blend, b0 + floor(((b1 - b0) * w + 8) / 16)
  // ---------------------------------------------------------------------------

  // The lower record moves on with the difference, because the next pair's
  // lower read lands while this pair is still being blended.
  always_ff @(posedge clk) begin
    if (upper_valid) begin
      diff_base_even   <= {2'b00, upper_base_even} - {2'b00, lower_base_even};
      diff_slope_even  <= {upper_slope_even[12], upper_slope_even} - {lower_slope_even[12], lower_slope_even};
      diff_base_odd    <= {2'b00, upper_base_odd} - {2'b00, lower_base_odd};
      diff_slope_odd   <= {upper_slope_odd[12], upper_slope_odd} - {lower_slope_odd[12], lower_slope_odd};
      carry_base_even  <= lower_base_even;
      carry_slope_even <= lower_slope_even;
      carry_base_odd   <= lower_base_odd;
      carry_slope_odd  <= lower_slope_odd;
      diff_tag         <= lower_tag;
    end
  end

  // The sum 16 * b0 + (b1 - b0) * w + 8 is formed in one adder and shifted.
  // It is exactly 16 * b plus a remainder, so 18 bits always hold it, even
  // where a partial sum would not fit.
  function automatic logic [13:0] blend_value(
    input logic [13:0] lower,
    input logic [13:0] diff,
    input logic [3:0]  weight
  );
    logic signed [17:0] lower_wide;
    logic signed [17:0] diff_wide;
    logic signed [17:0] weight_wide;
    logic signed [17:0] total;
    lower_wide  = {lower, 4'd0};
    diff_wide   = {{4{diff[13]}}, diff};
    weight_wide = {14'd0, weight};
    total       = lower_wide + diff_wide * weight_wide + 18'sd8;
    blend_value = 14'(total >>> 4);
  endfunction

  assign blended.tile       = diff_tag.tile;
  assign blended.pair       = diff_tag.pair;
  assign blended.base_even  = 12'(blend_value({2'b00, carry_base_even}, diff_base_even, diff_tag.weight));
  assign blended.slope_even = 13'(blend_value({carry_slope_even[12], carry_slope_even}, diff_slope_even, diff_tag.weight));
  assign blended.base_odd   = 12'(blend_value({2'b00, carry_base_odd}, diff_base_odd, diff_tag.weight));
  assign blended.slope_odd  = 13'(blend_value({carry_slope_odd[12], carry_slope_odd}, diff_slope_odd, diff_tag.weight));

  // ---------------------------------------------------------------------------
  // SEG queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      queue[write_index] <= blended;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queued      <= '0;
    end else begin
      if (diff_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (seg_taken) begin
        read_index <= read_index + 2'd1;
      end
      if (diff_valid && !seg_taken) begin
        queued <= queued + 3'd1;
      end else if (seg_taken && !diff_valid) begin
        queued <= queued - 3'd1;
      end
    end
  end

  assign head        = queue[read_index];
  assign seg_valid   = queued != 3'd0;
  assign seg_tile    = head.tile;
  assign seg_last    = (head.tile == LAST_TILE) && (head.pair == LAST_PAIR);
  assign seg_payload = {7'd0, head.slope_odd, head.base_odd, 3'd0, head.pair, head.slope_even, head.base_even};

endmodule
