// =============================================================================
// hpg_sequencer.sv
// Refresh trigger, sweep and coordinate SRAM access
// =============================================================================

module hpg_sequencer (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   refresh_trigger,
  input  logic [11:0]            elements,

  input  logic                   coord_request,
  input  logic                   coord_write,
  input  logic [3:0]             coord_tile,
  input  logic [10:0]            coord_word,
  input  logic [38:0]            coord_wdata,
  output logic                   coord_grant,
  output logic                   coord_read_valid,
  output logic [38:0]            coord_read_data,

  input  logic                   overrun_clear,
  output logic                   sweep_running,
  output logic                   trigger_held,
  output logic [7:0]             overruns,

  input  logic                   config_idle,
  input  logic                   coef_waiting,
  input  logic                   swap_waiting,
  input  logic                   coef_sent,
  input  logic                   swap_sent,
  output logic                   sweep_start,
  output logic                   first_clear,

  output logic [11:0]            ram_ce,
  output logic [2:0]             ram_we,
  output logic [2:0][10:0]       ram_addr,
  output logic [2:0][38:0]       ram_wdata,
  input  logic [11:0][38:0]      ram_rdata,

  output logic [11:0]            elem_valid,
  output logic [11:0]            elem_first
);

  localparam int TILES = 12;

  // Cycles after a sweep start until elem_first of that sweep has left E7 in
  // every tile, counted so that a message sent in the first clear cycle is
  // registered by tile 0 one edge after elem_first moves into E8.
  localparam logic [3:0] FIRST_HOLD = 4'd9;

  logic                  trigger_sample;
  logic                  trigger_last;
  logic                  trigger_rise;
  logic                  trigger_wanted;
  logic                  overrun;

  logic                  slot_sweep;
  logic                  slot_first;
  logic                  slot_write;
  logic [TILES-1:0]      slot_select;
  logic [10:0]           slot_addr;
  logic [10:0]           sweep_last;
  logic                  at_last;
  logic                  slot_free;
  logic                  start_allowed;
  logic [TILES-1:0]      tile_decode;

  logic                  block_coef;
  logic                  block_swap;
  logic [3:0]            first_count;

  logic                  stage_sweep;
  logic                  stage_first;
  logic [TILES-1:0]      port_read;
  localparam int RAM_COLUMNS = 4;
  localparam int RAM_ROWS    = TILES / RAM_COLUMNS;

  logic [38:0]           row_gather [RAM_ROWS];
  logic [38:0]           row_data [RAM_ROWS];
  logic                  row_valid;
  logic [38:0]           gather;
  logic [38:0]           gather_data;
  logic                  gather_valid;

  // ---------------------------------------------------------------------------
  // Trigger capture
  // ---------------------------------------------------------------------------

  // North band. Both registers reset high, so a level held high through the
  // reset is not taken as a trigger.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_sample <= 1'b1;
      trigger_last   <= 1'b1;
    end else begin
      trigger_sample <= refresh_trigger;
      trigger_last   <= trigger_sample;
    end
  end

  // arrival in the control region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_rise <= 1'b0;
    end else begin
      trigger_rise <= trigger_sample && !trigger_last;
    end
  end

  // held trigger and overruns
  assign trigger_wanted = trigger_held || trigger_rise;
  assign overrun        = trigger_held && trigger_rise && !sweep_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_held <= 1'b0;
    end else if (trigger_held) begin
      trigger_held <= !sweep_start || trigger_rise;
    end else begin
      trigger_held <= trigger_rise && !sweep_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (overrun_clear) begin
      overruns <= '0;
    end else if (overrun && overruns != 8'hff) begin
      overruns <= overruns + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot arbitration
  // ---------------------------------------------------------------------------

  // The next slot is free when no sweep is running or the running one reads
  // its last word. A waiting coordinate access always takes a free slot, so a
  // held sweep starts one cycle later and the port is never starved.
  assign at_last       = slot_sweep && (slot_addr == sweep_last);
  assign slot_free     = !slot_sweep || at_last;
  assign coord_grant   = slot_free && coord_request;
  assign start_allowed = slot_free && !coord_request && config_idle && !block_coef && !block_swap;
  assign sweep_start   = trigger_wanted && start_allowed;

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      tile_decode[k] = coord_tile == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_sweep  <= 1'b0;
      slot_first  <= 1'b0;
      slot_write  <= 1'b0;
      slot_select <= '0;
    end else begin
      slot_sweep  <= sweep_start || (slot_sweep && !at_last);
      slot_first  <= sweep_start;
      slot_write  <= coord_grant && coord_write;
      slot_select <= coord_grant ? tile_decode : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      slot_addr <= '0;
    end else if (coord_grant) begin
      slot_addr <= coord_word;
    end else if (slot_sweep) begin
      slot_addr <= slot_addr + 11'd1;
    end
  end

  // elements per refresh, applied at the sweep start
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_last <= 11'(elements - 12'd1);
    end
  end

  // Each row copy loads only the words written to its own SRAMs, which also
  // keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    for (int row = 0; row < RAM_ROWS; row++) begin
      if (coord_grant && coord_write && |tile_decode[row * RAM_COLUMNS +: RAM_COLUMNS]) begin
        ram_wdata[row] <= coord_wdata;
      end
    end
  end

  assign sweep_running = slot_sweep;

  // ---------------------------------------------------------------------------
  // Sweep start fairness
  // ---------------------------------------------------------------------------

  // A COEF or SWAP that is waiting when a sweep starts blocks the next start
  // until it has been sent. Its FENCE then keeps config_idle low until it
  // returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_coef <= 1'b0;
      block_swap <= 1'b0;
    end else if (sweep_start) begin
      block_coef <= coef_waiting;
      block_swap <= swap_waiting;
    end else begin
      block_coef <= block_coef && !coef_sent;
      block_swap <= block_swap && !swap_sent;
    end
  end

  // elem_first position. Every sweep start reloads the count, so that a COEF
  // or SWAP waits for elem_first of the latest sweep. Starts that follow each
  // other closely can hold first_clear low only until a start finds the
  // message waiting, which blocks the next start (block_coef, block_swap).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_count <= '0;
    end else if (sweep_start) begin
      first_count <= FIRST_HOLD;
    end else if (first_count != 4'd0) begin
      first_count <= first_count - 4'd1;
    end
  end

  assign first_clear = first_count == 4'd0;

  // ---------------------------------------------------------------------------
  // SRAM stage
  // ---------------------------------------------------------------------------

  // The slot crosses to the SRAM array in one register stage, and only wire
  // follows it to the SRAM pins. Enables are kept per SRAM, and address,
  // write enable and write data per row of four SRAMs, because one copy
  // cannot reach all three rows of the 500 um array in a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce      <= '0;
      stage_sweep <= 1'b0;
      stage_first <= 1'b0;
    end else begin
      ram_ce      <= {TILES{slot_sweep}} | slot_select;
      stage_sweep <= slot_sweep;
      stage_first <= slot_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < RAM_ROWS; row++) begin
      ram_we[row] <= slot_write && |slot_select[row * RAM_COLUMNS +: RAM_COLUMNS];
      if (slot_sweep || |slot_select[row * RAM_COLUMNS +: RAM_COLUMNS]) begin
        ram_addr[row] <= slot_addr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element valid and first
  // ---------------------------------------------------------------------------

  // Aligned with the read data, which leaves the SRAM one cycle after its
  // enable and goes to every tile without a register. Each tile has its own
  // copy beside its pins, because one register cannot drive the 466 um stack
  // with a sharp edge. The copies are kept apart in synthesis.
  for (genvar k = 0; k < TILES; k++) begin : g_elem
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elem_valid[k] <= 1'b0;
        elem_first[k] <= 1'b0;
      end else begin
        elem_valid[k] <= stage_sweep;
        elem_first[k] <= stage_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read <= '0;
    end else begin
      port_read <= (stage_sweep || |ram_we) ? '0 : ram_ce;
    end
  end

  // ---------------------------------------------------------------------------
  // Port read data
  // ---------------------------------------------------------------------------

  // One register beside each row of four SRAMs, one beside the array and
  // one in the control region, because the rows span 500 um.
  always_comb begin
    for (int row = 0; row < RAM_ROWS; row++) begin
      row_gather[row] = '0;
      for (int column = 0; column < RAM_COLUMNS; column++) begin
        row_gather[row] = row_gather[row] | (ram_rdata[row * RAM_COLUMNS + column] & {39{port_read[row * RAM_COLUMNS + column]}});
      end
    end
  end

  always_comb begin
    gather = '0;
    for (int row = 0; row < RAM_ROWS; row++) begin
      gather = gather | row_data[row];
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < RAM_ROWS; row++) begin
      row_data[row] <= row_gather[row];
    end
    gather_data     <= gather;
    coord_read_data <= gather_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid        <= 1'b0;
      gather_valid     <= 1'b0;
      coord_read_valid <= 1'b0;
    end else begin
      row_valid        <= |port_read;
      gather_valid     <= row_valid;
      coord_read_valid <= gather_valid;
    end
  end

endmodule
