// =============================================================================
// hpg_regport_props.sv
// Register port crossing, properties and environment
// =============================================================================

module hpg_regport_props #(
  parameter int CFG_RESET_CFG_EDGES = 1,
  parameter int CFG_RESET_CLK_EDGES = 3,
  parameter int RESET_CLK_EDGES     = 1,
  parameter int RESET_CFG_EDGES     = 2,
  parameter int ACK_IN_RESET_EDGES  = 2,
  parameter int FAIR                = 0,
  parameter int ACCESS_LIMIT        = 2,
  parameter int ACK_ROUNDS          = 16,
  parameter int IDLE_ROUNDS         = 3
) (
  input logic        clk,
  input logic        cfg_clk,
  input logic        rst_n,
  input logic        cfg_rst_n,

  input logic        reg_req,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,

  input logic        finish,
  input logic [31:0] read_value
);

  localparam logic [1:0] NONE   = 2'd0;
  localparam logic [1:0] LIVE   = 2'd1;
  localparam logic [1:0] ORPHAN = 2'd2;

  // ===========================================================================
  // Design under proof
  // ===========================================================================

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cross_req;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        ack_mirror;

  hpg_regport u_regport (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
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

  hpg_reg_target u_target (
    .clk          (clk),
    .rst_n        (rst_n),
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

  hpg_regs_stub #(.LIMIT(FAIR ? ACCESS_LIMIT : 0)) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .finish       (finish),
    .read_value   (read_value),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Same synchronizer, clock and reset as inside the port, so the mirror
  // equals the acknowledge that the port itself sees.
  hpg_sync #(.WIDTH(1)) u_ack_mirror (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (cross_ack),
    .q     (ack_mirror)
  );

  // ===========================================================================
  // Previous step
  // ===========================================================================

  logic        prev_clk          = 1'b0;
  logic        prev_cfg_clk      = 1'b0;
  logic        prev_rst_n        = 1'b0;
  logic        prev_cfg_rst_n    = 1'b0;
  logic        prev_reg_req      = 1'b0;
  logic        prev_reg_ack      = 1'b0;
  logic        prev_cross_req    = 1'b0;
  logic        prev_cross_ack    = 1'b0;
  logic        prev_access_valid = 1'b0;
  logic        prev_access_done  = 1'b0;
  logic        prev_ack_mirror   = 1'b0;
  logic [44:0] prev_host_request;
  logic [44:0] prev_cross_request;
  logic [44:0] prev_access_request;
  logic [31:0] prev_reg_rdata;
  logic [31:0] prev_cross_rdata;
  logic [31:0] prev_access_rdata;

  logic [44:0] host_request;
  logic [44:0] cross_request;
  logic [44:0] access_request;

  assign host_request   = {reg_write, reg_addr, reg_wdata};
  assign cross_request  = {cross_write, cross_addr, cross_wdata};
  assign access_request = {access_write, access_addr, access_wdata};

  always @($global_clock) begin
    prev_clk            <= clk;
    prev_cfg_clk        <= cfg_clk;
    prev_rst_n          <= rst_n;
    prev_cfg_rst_n      <= cfg_rst_n;
    prev_reg_req        <= reg_req;
    prev_reg_ack        <= reg_ack;
    prev_cross_req      <= cross_req;
    prev_cross_ack      <= cross_ack;
    prev_access_valid   <= access_valid;
    prev_access_done    <= access_done;
    prev_ack_mirror     <= ack_mirror;
    prev_host_request   <= host_request;
    prev_cross_request  <= cross_request;
    prev_access_request <= access_request;
    prev_reg_rdata      <= reg_rdata;
    prev_cross_rdata    <= cross_rdata;
    prev_access_rdata   <= access_rdata;
  end

  // ===========================================================================
  // Transfer state
  // ===========================================================================

  // live            a host request that the port has not yet answered
  // live_captured   the compute side has taken it since its last reset
  // live_done       performed, and not lost to a compute reset since
  // last_start      owner of the data in the crossing holding registers
  // orphan_allowed  a request dropped by a configuration reset may still be
  //                 taken once from a request level already in flight
  logic        cfg_ready        = 1'b0;
  logic        clk_ready        = 1'b0;
  logic        live             = 1'b0;
  logic        live_captured    = 1'b0;
  logic        live_done        = 1'b0;
  logic [31:0] live_rdata;
  logic [1:0]  last_start       = NONE;
  logic        orphan_allowed   = 1'b0;
  logic [44:0] orphan_request;
  logic [1:0]  capture_owner    = NONE;
  logic        compute_in_reset = 1'b0;
  logic [2:0]  reset_age        = '0;

  // ===========================================================================
  // Events of this step
  // ===========================================================================

  logic cfg_edge;
  logic clk_edge;
  logic cfg_reset_edge;
  logic clk_reset_edge;
  logic clk_release_edge;
  logic start_event;
  logic answer_event;
  logic capture_event;
  logic perform_event;
  logic live_begin;

  // Edges sample the values of the previous step, as the flops do.
  assign cfg_edge         = cfg_clk && !prev_cfg_clk;
  assign clk_edge         = clk && !prev_clk;
  assign cfg_reset_edge   = cfg_edge && !prev_cfg_rst_n;
  assign clk_reset_edge   = clk_edge && !prev_rst_n;
  assign clk_release_edge = clk_edge && prev_rst_n && compute_in_reset;
  assign start_event      = cross_req && !prev_cross_req;
  assign answer_event     = reg_ack && !prev_reg_ack;
  assign capture_event    = access_valid && !prev_access_valid;
  assign perform_event    = clk_edge && prev_rst_n && prev_access_valid && prev_access_done;
  assign live_begin       = cfg_edge && prev_cfg_rst_n && prev_reg_req && !prev_reg_ack && !live;

  // ===========================================================================
  // Environment
  // ===========================================================================

  initial assume (!clk && !cfg_clk && !rst_n && !cfg_rst_n);

  // Every flop samples on a rising edge, so a step in which neither clock
  // moves adds nothing and is left out to keep the bounded runs short.
  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (!first_step) begin
      assume (clk != prev_clk || cfg_clk != prev_cfg_clk);
    end
  end

  // host
  always @* begin
    if (!cfg_edge) begin
      assume (reg_req == prev_reg_req);
      assume (host_request == prev_host_request);
    end
    if (cfg_edge && prev_cfg_rst_n && prev_reg_req && !prev_reg_ack) begin
      assume (reg_req);
      assume (host_request == prev_host_request);
    end
    if (cfg_edge && reg_req && !prev_reg_req) begin
      assume (!prev_reg_ack);
    end
  end

  // reset lengths
  logic [2:0] cfg_reset_cfg_count = '0;
  logic [2:0] cfg_reset_clk_count = '0;
  logic [2:0] reset_clk_count     = '0;
  logic [2:0] reset_cfg_count     = '0;
  logic [2:0] cfg_reset_cfg_total;
  logic [2:0] cfg_reset_clk_total;
  logic [2:0] reset_clk_total;
  logic [2:0] reset_cfg_total;

  // Clock edges of the other domain count only after the first edge of the
  // reset's own domain, because only then is its side of the crossing idle.
  always @* begin
    cfg_reset_cfg_total = cfg_reset_cfg_count;
    cfg_reset_clk_total = cfg_reset_clk_count;
    reset_clk_total     = reset_clk_count;
    reset_cfg_total     = reset_cfg_count;
    if (!prev_cfg_rst_n && clk_edge && cfg_reset_cfg_count != 0 && cfg_reset_clk_total != 3'd7) begin
      cfg_reset_clk_total = cfg_reset_clk_total + 3'd1;
    end
    if (!prev_cfg_rst_n && cfg_edge && cfg_reset_cfg_total != 3'd7) begin
      cfg_reset_cfg_total = cfg_reset_cfg_total + 3'd1;
    end
    if (!prev_rst_n && cfg_edge && reset_clk_count != 0 && reset_cfg_total != 3'd7) begin
      reset_cfg_total = reset_cfg_total + 3'd1;
    end
    if (!prev_rst_n && clk_edge && reset_clk_total != 3'd7) begin
      reset_clk_total = reset_clk_total + 3'd1;
    end
  end

  always @($global_clock) begin
    cfg_reset_cfg_count <= cfg_rst_n ? 3'd0 : cfg_reset_cfg_total;
    cfg_reset_clk_count <= cfg_rst_n ? 3'd0 : cfg_reset_clk_total;
    reset_clk_count     <= rst_n ? 3'd0 : reset_clk_total;
    reset_cfg_count     <= rst_n ? 3'd0 : reset_cfg_total;
  end

  always @* begin
    if (!prev_cfg_rst_n && cfg_rst_n) begin
      assume (cfg_reset_cfg_total >= CFG_RESET_CFG_EDGES);
      assume (cfg_reset_clk_total >= CFG_RESET_CLK_EDGES);
    end
    if (!prev_rst_n && rst_n) begin
      assume (reset_clk_total >= RESET_CLK_EDGES);
      assume (reset_cfg_total >= RESET_CFG_EDGES);
    end
  end

  // ===========================================================================
  // Transfer bookkeeping
  // ===========================================================================

  logic        next_live;
  logic        next_live_captured;
  logic        next_live_done;
  logic [31:0] next_live_rdata;
  logic [1:0]  next_last_start;
  logic        next_orphan_allowed;
  logic [44:0] next_orphan_request;
  logic [1:0]  next_capture_owner;
  logic        capture_live;
  logic        capture_orphan;
  logic        checking;

  assign checking       = cfg_ready && clk_ready;
  assign capture_live   = last_start == LIVE && !live_captured;
  assign capture_orphan = last_start == ORPHAN && orphan_allowed;

  // Compute-side events are applied before configuration-side events of the
  // same step, because both sample the state of the previous step.
  always @* begin
    next_live            = live;
    next_live_captured   = live_captured;
    next_live_done       = live_done;
    next_live_rdata      = live_rdata;
    next_last_start      = last_start;
    next_orphan_allowed  = orphan_allowed;
    next_orphan_request  = orphan_request;
    next_capture_owner   = capture_owner;

    // compute side
    if (capture_event && capture_live) begin
      next_capture_owner   = LIVE;
      next_live_captured   = 1'b1;
    end else if (capture_event && capture_orphan) begin
      next_capture_owner   = ORPHAN;
      next_orphan_allowed  = 1'b0;
    end
    if (perform_event) begin
      next_capture_owner = NONE;
      if (capture_owner == LIVE) begin
        next_live_done  = 1'b1;
        next_live_rdata = prev_access_rdata;
      end
    end
    if (clk_release_edge) begin
      next_live_done = 1'b0;
    end

    // configuration side
    if (cfg_reset_edge) begin
      next_live = 1'b0;
      if (last_start == LIVE) begin
        next_last_start     = ORPHAN;
        next_orphan_request = prev_host_request;
        next_orphan_allowed = !next_live_captured;
        if (next_capture_owner == LIVE) begin
          next_capture_owner = ORPHAN;
        end
      end
    end else begin
      if (live_begin) begin
        next_live          = 1'b1;
        next_live_captured = 1'b0;
        next_live_done     = 1'b0;
      end
      if (answer_event) begin
        next_live       = 1'b0;
        next_last_start = NONE;
      end
      if (start_event) begin
        next_last_start = LIVE;
      end
    end

    // compute reset
    if (clk_reset_edge) begin
      next_capture_owner  = NONE;
      next_live_captured  = 1'b0;
      next_orphan_allowed = 1'b0;
    end
  end

  always @($global_clock) begin
    if (cfg_reset_edge) begin
      cfg_ready <= 1'b1;
    end
    if (clk_reset_edge) begin
      clk_ready <= 1'b1;
    end

    live            <= next_live;
    live_captured   <= next_live_captured;
    live_done       <= next_live_done;
    live_rdata      <= next_live_rdata;
    last_start      <= next_last_start;
    orphan_allowed  <= next_orphan_allowed;
    orphan_request  <= next_orphan_request;
    capture_owner   <= next_capture_owner;

    if (clk_reset_edge) begin
      compute_in_reset <= 1'b1;
    end else if (clk_edge) begin
      compute_in_reset <= 1'b0;
    end
    if (clk_reset_edge && !compute_in_reset) begin
      reset_age <= '0;
    end else if (compute_in_reset && cfg_edge && reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  // ===========================================================================
  // Handshake properties
  // ===========================================================================

  always @* begin
    if (checking) begin
      if (start_event) begin
        start_for_request : assert ((live || live_begin) && !prev_ack_mirror);
      end
      if (cross_req && prev_cross_req) begin
        request_held : assert (cross_request == prev_cross_request);
      end
      if (cross_ack && prev_cross_ack) begin
        answer_held : assert (cross_rdata == prev_cross_rdata);
      end
      if (capture_event) begin
        capture_owned : assert (capture_live || capture_orphan);
        capture_data : assert (access_request == (capture_live ? prev_host_request : orphan_request));
      end
      if (access_valid && prev_access_valid) begin
        access_held : assert (access_request == prev_access_request);
      end
      if (perform_event) begin
        perform_owned : assert (capture_owner != NONE);
      end
      if (answer_event) begin
        ack_after_access : assert (live && live_done);
        ack_data : assert (reg_rdata == live_rdata);
        ack_not_in_reset : assert (!(compute_in_reset && reset_age >= ACK_IN_RESET_EDGES));
      end
      if (reg_ack && prev_reg_ack) begin
        ack_data_held : assert (reg_rdata == prev_reg_rdata);
      end
      if (!reg_ack) begin
        rdata_zero : assert (reg_rdata == '0);
      end
    end
  end

  // ===========================================================================
  // Progress
  // ===========================================================================

  // A round ends once both clocks have had a rising edge, so progress is
  // measured without assuming any ratio between the clocks.
  logic       cfg_ticked = 1'b0;
  logic       clk_ticked = 1'b0;
  logic       round_end;
  logic [4:0] ack_wait   = '0;
  logic [4:0] idle_wait  = '0;
  logic       crossing_idle;

  assign round_end     = (cfg_ticked || cfg_edge) && (clk_ticked || clk_edge);
  assign crossing_idle = !reg_ack && !cross_req && !cross_ack && !access_valid;

  always @($global_clock) begin
    cfg_ticked <= !round_end && (cfg_ticked || cfg_edge);
    clk_ticked <= !round_end && (clk_ticked || clk_edge);

    if (!rst_n || !cfg_rst_n || !live) begin
      ack_wait <= '0;
    end else if (round_end && ack_wait != 5'd31) begin
      ack_wait <= ack_wait + 5'd1;
    end

    if (!rst_n || !cfg_rst_n || reg_req || crossing_idle) begin
      idle_wait <= '0;
    end else if (round_end && idle_wait != 5'd31) begin
      idle_wait <= idle_wait + 5'd1;
    end
  end

  always @* begin
    if (checking && FAIR != 0) begin
      ack_in_time : assert (ack_wait < ACK_ROUNDS);
      idle_in_time : assert (idle_wait < IDLE_ROUNDS);
    end
  end

  // ===========================================================================
  // Reachability
  // ===========================================================================

  logic answered_once   = 1'b0;
  logic live_reset      = 1'b0;
  logic orphan_performed = 1'b0;
  logic reset_after_ack = 1'b0;

  always @($global_clock) begin
    if (checking && answer_event) begin
      answered_once <= 1'b1;
    end
    if (live_begin) begin
      live_reset <= 1'b0;
    end else if (checking && live && live_captured && clk_reset_edge) begin
      live_reset <= 1'b1;
    end
    if (checking && perform_event && capture_owner == ORPHAN) begin
      orphan_performed <= 1'b1;
    end
    if (answered_once && clk_reset_edge) begin
      reset_after_ack <= 1'b1;
    end
  end

  always @* begin
    if (checking) begin
      cover_transfer : cover (answer_event);
      cover_second_transfer : cover (answer_event && answered_once);
      cover_orphan_performed : cover (perform_event && capture_owner == ORPHAN);
      cover_after_orphan : cover (answer_event && orphan_performed && orphan_request == prev_host_request);
      cover_performed_again : cover (answer_event && live_reset);
      cover_answer_in_reset : cover (answer_event && compute_in_reset);
      cover_reset_after_transfer : cover (answer_event && reset_after_ack);
    end
  end

endmodule
