// =============================================================================
// hpg_top.sv
// Pattern generator top level
// =============================================================================

// SEGMENTS is passed to the blend and to every tile. The tile is hardened at
// its default of 32, which the top's synthesis takes as a black box with the
// same module name, so a layout is built only at SEGMENTS = 32.
module hpg_top #(
  parameter int SEGMENTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        refresh_trigger,
  output logic [11:0] drive_valid,
  output logic [71:0] drive_code,

  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int TILES = 12;

  logic                   reset_sync_n;
  logic                   reset_stage_n;
  logic [TILES-1:0]       tile_rst_n;
  logic                   unit_rst_n;
  logic                   cfg_reset_n;
  logic                   cfg_port_rst_n;
  logic                   cfg_ready;

  logic                   cross_req;
  logic                   cross_write;
  logic [11:0]            cross_addr;
  logic [31:0]            cross_wdata;
  logic                   cross_ack;
  logic [31:0]            cross_rdata;
  logic                   access_valid;
  logic                   access_write;
  logic [11:0]            access_addr;
  logic [31:0]            access_wdata;
  logic                   access_done;
  logic [31:0]            access_rdata;

  logic [11:0]            elements;
  logic                   coord_request;
  logic                   coord_write;
  logic [3:0]             coord_tile;
  logic [10:0]            coord_word;
  logic [38:0]            coord_wdata;
  logic                   coord_grant;
  logic                   coord_read_valid;
  logic [38:0]            coord_read_data;
  logic                   overrun_clear;
  logic                   sweep_running;
  logic                   trigger_held;
  logic [7:0]             overruns;

  logic                   commit_pending;
  logic [47:0]            commit_coef;
  logic                   coef_sent;
  logic                   commit_fence_wait;
  logic                   swap_waiting;
  logic                   swap_sent;
  logic                   update_fence_wait;
  logic                   armed;
  logic                   config_idle;
  logic                   sweep_start;
  logic                   first_clear;

  logic                   update_start;
  logic [TILES-1:0][7:0]  temperatures;
  logic                   blend_active;
  logic                   seg_valid;
  logic [3:0]             seg_tile;
  logic [63:0]            seg_payload;
  logic                   seg_last;
  logic                   seg_taken;
  logic                   curve_request;
  logic                   curve_write;
  logic [7:0]             curve_word;
  logic [63:0]            curve_wdata;
  logic                   curve_grant;
  logic                   curve_read_valid;
  logic [63:0]            curve_read_data;

  logic [TILES-1:0]       coord_ce;
  logic [2:0]             coord_we;
  logic [2:0][10:0]       coord_addr;
  logic [2:0][38:0]       coord_ram_wdata;
  logic [TILES-1:0][38:0] coord_rdata;
  logic [TILES-1:0]       elem_valid;
  logic [TILES-1:0]       elem_first;

  logic                   curve_ce;
  logic                   curve_we;
  logic [7:0]             curve_addr;
  logic [63:0]            curve_ram_wdata;
  logic [63:0]            curve_rdata;

  logic [TILES:0]         casc_valid;
  logic [TILES:0][71:0]   casc_data;
  logic [TILES:0][7:0]    scan_chain;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  hpg_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_sync_n)
  );

  hpg_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  // Each tile registers its rst_n once more, so the top's own units take their
  // reset one register after the tile pins, at the same depth. No trigger or
  // message is accepted before every tile has left reset.
  always_ff @(posedge clk) begin
    reset_stage_n <= reset_sync_n;
    unit_rst_n    <= tile_rst_n[0];
  end

  // One copy beside each tile, as for the element strobes, because a single
  // register cannot give the 466 um stack a sharp reset edge. The copies are
  // kept apart in synthesis.
  for (genvar k = 0; k < TILES; k++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[k] <= reset_stage_n;
    end
  end

  // The register port takes the configuration reset one register after the
  // synchronizer, so that its assertion, which the synchronizer passes on
  // asynchronously, reaches every flop of the port at the same cfg_clk edge.
  // A request that meets the edge at which the reset arrives is then taken
  // whole or not at all.
  always_ff @(posedge cfg_clk) begin
    cfg_port_rst_n <= cfg_reset_n;
  end

  hpg_sync #(.WIDTH(1)) u_cfg_ready_sync (
    .clk   (clk),
    .rst_n (unit_rst_n),
    .d     (cfg_reset_n),
    .q     (cfg_ready)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  hpg_regport u_regport (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_port_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  hpg_reg_target u_reg_target (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  hpg_regs u_regs (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .cfg_ready         (cfg_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .elements          (elements),
    .coord_request     (coord_request),
    .coord_write       (coord_write),
    .coord_tile        (coord_tile),
    .coord_word        (coord_word),
    .coord_wdata       (coord_wdata),
    .coord_grant       (coord_grant),
    .coord_read_valid  (coord_read_valid),
    .coord_read_data   (coord_read_data),
    .overrun_clear     (overrun_clear),
    .sweep_running     (sweep_running),
    .trigger_held      (trigger_held),
    .overruns          (overruns),
    .sweep_start       (sweep_start),
    .commit_pending    (commit_pending),
    .commit_coef       (commit_coef),
    .coef_sent         (coef_sent),
    .commit_fence_wait (commit_fence_wait),
    .swap_waiting      (swap_waiting),
    .update_fence_wait (update_fence_wait),
    .armed             (armed),
    .update_start      (update_start),
    .temperatures      (temperatures),
    .blend_active      (blend_active),
    .curve_request     (curve_request),
    .curve_write       (curve_write),
    .curve_word        (curve_word),
    .curve_wdata       (curve_wdata),
    .curve_grant       (curve_grant),
    .curve_read_valid  (curve_read_valid),
    .curve_read_data   (curve_read_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and coordinate SRAMs
  // ---------------------------------------------------------------------------

  hpg_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .refresh_trigger  (refresh_trigger),
    .elements         (elements),
    .coord_request    (coord_request),
    .coord_write      (coord_write),
    .coord_tile       (coord_tile),
    .coord_word       (coord_word),
    .coord_wdata      (coord_wdata),
    .coord_grant      (coord_grant),
    .coord_read_valid (coord_read_valid),
    .coord_read_data  (coord_read_data),
    .overrun_clear    (overrun_clear),
    .sweep_running    (sweep_running),
    .trigger_held     (trigger_held),
    .overruns         (overruns),
    .config_idle      (config_idle),
    .coef_waiting     (commit_pending),
    .swap_waiting     (swap_waiting),
    .coef_sent        (coef_sent),
    .swap_sent        (swap_sent),
    .sweep_start      (sweep_start),
    .first_clear      (first_clear),
    .ram_ce           (coord_ce),
    .ram_we           (coord_we),
    .ram_addr         (coord_addr),
    .ram_wdata        (coord_ram_wdata),
    .ram_rdata        (coord_rdata),
    .elem_valid       (elem_valid),
    .elem_first       (elem_first)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_coord
    hpg_coord_ram u_coord_ram (
      .clk   (clk),
      .ce    (coord_ce[k]),
      .we    (coord_we[k / 4]),
      .addr  (coord_addr[k / 4]),
      .wdata (coord_ram_wdata[k / 4]),
      .rdata (coord_rdata[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Curve blend and cascade source
  // ---------------------------------------------------------------------------

  hpg_blend #(.SEGMENTS(SEGMENTS)) u_blend (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .update_start     (update_start),
    .temperatures     (temperatures),
    .active           (blend_active),
    .seg_valid        (seg_valid),
    .seg_tile         (seg_tile),
    .seg_payload      (seg_payload),
    .seg_last         (seg_last),
    .seg_taken        (seg_taken),
    .curve_request    (curve_request),
    .curve_write      (curve_write),
    .curve_word       (curve_word),
    .curve_wdata      (curve_wdata),
    .curve_grant      (curve_grant),
    .curve_read_valid (curve_read_valid),
    .curve_read_data  (curve_read_data),
    .ram_ce           (curve_ce),
    .ram_we           (curve_we),
    .ram_addr         (curve_addr),
    .ram_wdata        (curve_ram_wdata),
    .ram_rdata        (curve_rdata)
  );

  hpg_curve_ram u_curve_ram (
    .clk   (clk),
    .ce    (curve_ce),
    .we    (curve_we),
    .addr  (curve_addr),
    .wdata (curve_ram_wdata),
    .rdata (curve_rdata)
  );

  hpg_cascade_src u_cascade_src (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .commit_pending    (commit_pending),
    .commit_coef       (commit_coef),
    .coef_sent         (coef_sent),
    .seg_valid         (seg_valid),
    .seg_tile          (seg_tile),
    .seg_payload       (seg_payload),
    .seg_last          (seg_last),
    .seg_taken         (seg_taken),
    .sweep_start       (sweep_start),
    .first_clear       (first_clear),
    .config_idle       (config_idle),
    .swap_waiting      (swap_waiting),
    .swap_sent         (swap_sent),
    .armed             (armed),
    .commit_fence_wait (commit_fence_wait),
    .update_fence_wait (update_fence_wait),
    .casc_in_valid     (casc_valid[0]),
    .casc_in_data      (casc_data[0]),
    .casc_out_valid    (casc_valid[TILES]),
    .casc_out_kind     (casc_data[TILES][71:68])
  );

  // ---------------------------------------------------------------------------
  // Tile stack, tile 0 at the south edge
  // ---------------------------------------------------------------------------

  assign scan_chain[0] = scan_in[7:0];

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    hpg_tile #(.SEGMENTS(SEGMENTS)) u_tile (
      .clk            (clk),
      .rst_n          (tile_rst_n[k]),
      .elem_x         (coord_rdata[k][12:0]),
      .elem_y         (coord_rdata[k][25:13]),
      .elem_r         (coord_rdata[k][38:26]),
      .elem_valid     (elem_valid[k]),
      .elem_first     (elem_first[k]),
      .scan_en        (scan_en),
      .casc_in_valid  (casc_valid[k]),
      .casc_in_data   (casc_data[k]),
      .scan_in        (scan_chain[k]),
      .casc_out_valid (casc_valid[k+1]),
      .casc_out_data  (casc_data[k+1]),
      .scan_out       (scan_chain[k+1]),
      .drive_valid    (drive_valid[k]),
      .drive_code     (drive_code[6*k +: 6])
    );
  end

  // Chains 8 (clk) and 9 (cfg_clk) hold the top's own flops and are
  // stitched by the back end.
  assign scan_out = {2'b00, scan_chain[TILES]};

endmodule
