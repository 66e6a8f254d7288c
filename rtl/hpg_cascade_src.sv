// =============================================================================
// hpg_cascade_src.sv
// Cascade message source and FENCE tracking
// =============================================================================

module hpg_cascade_src (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit_pending,
  input  logic [47:0] commit_coef,
  output logic        coef_sent,

  input  logic        seg_valid,
  input  logic [3:0]  seg_tile,
  input  logic [63:0] seg_payload,
  input  logic        seg_last,
  output logic        seg_taken,

  input  logic        sweep_start,
  input  logic        first_clear,
  output logic        config_idle,
  output logic        swap_waiting,
  output logic        swap_sent,
  output logic        armed,
  output logic        commit_fence_wait,
  output logic        update_fence_wait,

  output logic        casc_in_valid,
  output logic [71:0] casc_in_data,
  input  logic        casc_out_valid,
  input  logic [3:0]  casc_out_kind
);

  localparam logic [3:0] KIND_COEF  = 4'd1;
  localparam logic [3:0] KIND_SEG   = 4'd2;
  localparam logic [3:0] KIND_SWAP  = 4'd3;
  localparam logic [3:0] KIND_FENCE = 4'd4;

  // Cycles from the sweep start that performs an armed exchange until ARMED
  // falls, which is in cycle s + 10 for a start decided in cycle s, when the
  // exchange has been made at edge s + 8 in every tile.
  localparam logic [3:0] EXCHANGE_HOLD = 4'd9;

  logic        fence_due;
  logic [3:0]  exchange_count;
  logic        exchange_done;
  logic        fence_wait;
  logic        fence_north;
  logic        fence_return;
  logic        config_ready;
  logic        pick_coef;
  logic        pick_swap;
  logic        pick_seg;
  logic        send_fence;
  logic        send_coef;
  logic        send_swap;
  logic        send_seg;

  logic        send_valid;
  logic [3:0]  send_kind;
  logic [3:0]  send_hops;
  logic [63:0] send_payload;

  // ---------------------------------------------------------------------------
  // Message order
  // ---------------------------------------------------------------------------

  // FENCE follows its COEF or SWAP in the next cycle. Only one COEF or SWAP is
  // in flight at a time. SEG messages wait while an exchange is armed, so a
  // second update never writes a shadow bank that the next refresh makes
  // active.
  assign config_ready = !fence_due && !fence_wait && first_clear;
  assign pick_coef    = config_ready && commit_pending;
  assign pick_swap    = config_ready && !commit_pending && swap_waiting;
  assign pick_seg     = !fence_due && !pick_coef && !pick_swap && seg_valid && !armed;

  // The message is chosen from registered state only. A COEF or SWAP that
  // meets a sweep start in the same cycle is dropped for that cycle, and no
  // SEG takes its place, so the start stays off the wide message path.
  assign send_fence = fence_due;
  assign send_coef  = pick_coef && !sweep_start;
  assign send_swap  = pick_swap && !sweep_start;
  assign send_seg   = pick_seg;

  assign coef_sent   = send_coef;
  assign swap_sent   = send_swap;
  assign seg_taken   = send_seg;
  assign config_idle = !fence_due && !fence_wait;

  // The first sweep start after a SWAP performs the exchange, since no sweep
  // starts while the SWAP's FENCE is in flight. Its count is not restarted by
  // the sweep starts that follow, however close together they come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_count <= '0;
    end else if (sweep_start && armed && exchange_count == 4'd0) begin
      exchange_count <= EXCHANGE_HOLD;
    end else if (exchange_count != 4'd0) begin
      exchange_count <= exchange_count - 4'd1;
    end
  end

  assign exchange_done = exchange_count == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_due         <= 1'b0;
      fence_wait        <= 1'b0;
      commit_fence_wait <= 1'b0;
      update_fence_wait <= 1'b0;
      swap_waiting      <= 1'b0;
      armed             <= 1'b0;
    end else begin
      fence_due         <= send_coef || send_swap;
      fence_wait        <= send_fence || (fence_wait && !fence_return);
      commit_fence_wait <= send_coef || (commit_fence_wait && !fence_return);
      update_fence_wait <= send_swap || (update_fence_wait && !fence_return);
      swap_waiting      <= (send_seg && seg_last) || (swap_waiting && !send_swap);
      armed             <= send_swap || (armed && !exchange_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Message register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send_fence || send_coef || send_swap || send_seg;
    end
  end

  always_ff @(posedge clk) begin
    if (fence_due) begin
      send_kind    <= KIND_FENCE;
      send_hops    <= '0;
      send_payload <= '0;
    end else if (pick_coef) begin
      send_kind    <= KIND_COEF;
      send_hops    <= '0;
      send_payload <= {16'd0, commit_coef};
    end else if (pick_swap) begin
      send_kind    <= KIND_SWAP;
      send_hops    <= '0;
      send_payload <= '0;
    end else if (pick_seg) begin
      send_kind    <= KIND_SEG;
      send_hops    <= seg_tile;
      send_payload <= seg_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // South band, beside the cascade input of tile 0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      casc_in_valid <= 1'b0;
    end else begin
      casc_in_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      casc_in_data <= {send_kind, send_hops, send_payload};
    end
  end

  // ---------------------------------------------------------------------------
  // FENCE return
  // ---------------------------------------------------------------------------

  // north band, beside the cascade output of tile 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_north <= 1'b0;
    end else begin
      fence_north <= casc_out_valid && (casc_out_kind == KIND_FENCE);
    end
  end

  // control region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_return <= 1'b0;
    end else begin
      fence_return <= fence_north;
    end
  end

endmodule
