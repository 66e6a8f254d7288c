// =============================================================================
// hpg_regs.sv
// Register file, commands and SRAM access windows
// =============================================================================

module hpg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_ready,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  output logic [11:0]      elements,
  output logic             coord_request,
  output logic             coord_write,
  output logic [3:0]       coord_tile,
  output logic [10:0]      coord_word,
  output logic [38:0]      coord_wdata,
  input  logic             coord_grant,
  input  logic             coord_read_valid,
  input  logic [38:0]      coord_read_data,

  output logic             overrun_clear,
  input  logic             sweep_running,
  input  logic             trigger_held,
  input  logic [7:0]       overruns,
  input  logic             sweep_start,

  output logic             commit_pending,
  output logic [47:0]      commit_coef,
  input  logic             coef_sent,
  input  logic             commit_fence_wait,
  input  logic             swap_waiting,
  input  logic             update_fence_wait,
  input  logic             armed,

  output logic             update_start,
  output logic [11:0][7:0] temperatures,
  input  logic             blend_active,
  output logic             curve_request,
  output logic             curve_write,
  output logic [7:0]       curve_word,
  output logic [63:0]      curve_wdata,
  input  logic             curve_grant,
  input  logic             curve_read_valid,
  input  logic [63:0]      curve_read_data
);

  localparam logic [31:0] ID_VALUE       = 32'h4850_4702;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_COMMAND   = 12'h001;
  localparam logic [11:0] ADDR_STATUS    = 12'h002;
  localparam logic [11:0] ADDR_ELEMENTS  = 12'h003;
  localparam logic [11:0] ADDR_BETA      = 12'h004;
  localparam logic [11:0] ADDR_KX        = 12'h005;
  localparam logic [11:0] ADDR_KY        = 12'h006;
  localparam logic [11:0] ADDR_SWEEPS    = 12'h007;
  localparam logic [11:0] ADDR_TEMP_0    = 12'h008;
  localparam logic [11:0] ADDR_TEMP_11   = 12'h013;
  localparam logic [11:0] ADDR_COORD_PTR = 12'h020;
  localparam logic [11:0] ADDR_COORD_LO  = 12'h021;
  localparam logic [11:0] ADDR_COORD_HI  = 12'h022;
  localparam logic [11:0] WORDS          = 12'd2048;

  localparam int COMMIT = 0;
  localparam int UPDATE = 1;
  localparam int CLEAR  = 2;

  logic [15:0]  beta;
  logic [15:0]  kx;
  logic [15:0]  ky;
  logic [3:0]   pointer_tile;
  logic [10:0]  pointer_word;
  logic         pointer_valid;
  logic [25:0]  staged_coord;
  logic         staged_coord_valid;
  logic [12:0]  latched_r;
  logic [31:0]  staged_curve;
  logic         staged_curve_valid;
  logic [31:0]  latched_curve;
  logic         error;
  logic [15:0]  sweeps;
  logic         waiting;

  logic         decoded;
  logic         is_id;
  logic         is_command;
  logic         is_status;
  logic         is_elements;
  logic         is_beta;
  logic         is_kx;
  logic         is_ky;
  logic         is_sweeps;
  logic         is_temp;
  logic         is_pointer;
  logic         is_coord_lo;
  logic         is_coord_hi;
  logic         is_curve_lo;
  logic         is_curve_hi;
  logic [3:0]   temp_index;
  logic         write;
  logic         read;

  logic         update_busy;
  logic         withheld;
  logic         perform;
  logic         coord_write_go;
  logic         coord_read_go;
  logic         curve_write_go;
  logic         curve_read_go;
  logic         sram_go;
  logic         immediate;
  logic         dropped;
  logic         coord_write_done;
  logic         curve_write_done;
  logic         step_pointer;
  logic [11:0]  elements_value;
  logic [31:0]  read_value;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  // The address is decoded into registers one cycle before the access is
  // performed, which keeps the compare out of the wide write enables.
  assign write = access_write;
  assign read  = !access_write;

  always_ff @(posedge clk) begin
    is_id       <= access_addr == ADDR_ID;
    is_command  <= access_addr == ADDR_COMMAND;
    is_status   <= access_addr == ADDR_STATUS;
    is_elements <= access_addr == ADDR_ELEMENTS;
    is_beta     <= access_addr == ADDR_BETA;
    is_kx       <= access_addr == ADDR_KX;
    is_ky       <= access_addr == ADDR_KY;
    is_sweeps   <= access_addr == ADDR_SWEEPS;
    is_temp     <= (access_addr >= ADDR_TEMP_0) && (access_addr <= ADDR_TEMP_11);
    is_pointer  <= access_addr == ADDR_COORD_PTR;
    is_coord_lo <= access_addr == ADDR_COORD_LO;
    is_coord_hi <= access_addr == ADDR_COORD_HI;
    is_curve_lo <= (access_addr[11:9] == 3'b001) && !access_addr[0];
    is_curve_hi <= (access_addr[11:9] == 3'b001) && access_addr[0];
    temp_index  <= 4'(access_addr[4:0] - 5'd8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= access_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  // The acknowledge of a commit waits while the holding set is full, and
  // every write that would disturb a running curve update waits until the
  // update has sent its SWAP.
  assign update_busy = blend_active || swap_waiting;
  assign withheld    = write && ((is_command && access_wdata[COMMIT] && commit_pending)
                              || (is_command && access_wdata[UPDATE] && update_busy)
                              || ((is_temp || is_curve_lo || is_curve_hi) && update_busy));

  // access_valid is still high in the cycle of access_done
  assign perform = access_valid && decoded && !access_done && !waiting && !withheld;

  assign coord_write_go = perform && write && is_coord_hi && pointer_valid && staged_coord_valid;
  assign coord_read_go  = perform && read && is_coord_lo && pointer_valid;
  assign curve_write_go = perform && write && is_curve_hi && staged_curve_valid;
  assign curve_read_go  = perform && read && is_curve_lo;
  assign sram_go        = coord_write_go || coord_read_go || curve_write_go || curve_read_go;
  assign immediate      = perform && !sram_go;
  assign dropped        = immediate && ((write && is_coord_hi) || (read && is_coord_lo) || (write && is_curve_hi));

  assign coord_write_done = waiting && coord_grant && coord_write;
  assign curve_write_done = waiting && curve_grant && curve_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      coord_request <= 1'b0;
      curve_request <= 1'b0;
    end else begin
      waiting       <= sram_go || (waiting && !(coord_write_done || coord_read_valid || curve_write_done || curve_read_valid));
      coord_request <= coord_write_go || coord_read_go || (coord_request && !coord_grant);
      curve_request <= curve_write_go || curve_read_go || (curve_request && !curve_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (sram_go) begin
      coord_write <= write;
      curve_write <= write;
    end
  end

  assign coord_tile  = pointer_tile;
  assign coord_word  = pointer_word;
  assign coord_wdata = {access_wdata[12:0], staged_coord};
  assign curve_word  = access_addr[8:1];
  assign curve_wdata = {access_wdata, staged_curve};

  // ---------------------------------------------------------------------------
  // Completion and read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (read && !dropped) begin
      unique case (1'b1)
        is_id:                      read_value = ID_VALUE;
        is_status:                  read_value = {16'd0, overruns, 2'd0, error, armed,
                                                  update_busy || update_fence_wait,
                                                  commit_pending || commit_fence_wait,
                                                  trigger_held, sweep_running};
        is_elements:                read_value = {20'd0, elements};
        is_beta:                    read_value = {16'd0, beta};
        is_kx:                      read_value = {16'd0, kx};
        is_ky:                      read_value = {16'd0, ky};
        is_sweeps:                  read_value = {16'd0, sweeps};
        is_temp:                    read_value = {24'd0, temperatures[temp_index]};
        is_pointer:                 read_value = {16'd0, pointer_tile, 1'b0, pointer_word};
        is_coord_hi:                read_value = {19'd0, latched_r};
        is_curve_hi:                read_value = latched_curve;
        default:                    read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= immediate || coord_write_done || coord_read_valid || curve_write_done || curve_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (immediate) begin
      access_rdata <= read_value;
    end else if (coord_read_valid) begin
      access_rdata <= {6'd0, coord_read_data[25:0]};
    end else if (curve_read_valid) begin
      access_rdata <= curve_read_data[31:0];
    end else if (coord_write_done || curve_write_done) begin
      access_rdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  assign update_start  = immediate && write && is_command && access_wdata[UPDATE];
  assign overrun_clear = immediate && write && is_command && access_wdata[CLEAR];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (immediate && write && is_command && access_wdata[COMMIT]) begin
      commit_pending <= 1'b1;
    end else if (coef_sent) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (immediate && write && is_command && access_wdata[COMMIT]) begin
      commit_coef <= {beta, kx, ky};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (dropped) begin
      error <= 1'b1;
    end else if (overrun_clear) begin
      error <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep count
  // ---------------------------------------------------------------------------

  // Only the compute reset clears the count, and it wraps from 0xFFFF to 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeps <= '0;
    end else if (sweep_start) begin
      sweeps <= sweeps + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beam, elements and temperatures
  // ---------------------------------------------------------------------------

  assign elements_value = access_wdata[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beta     <= '0;
      kx       <= '0;
      ky       <= '0;
      elements <= WORDS;
    end else if (immediate && write) begin
      if (is_beta) begin
        beta <= access_wdata[15:0];
      end
      if (is_kx) begin
        kx <= access_wdata[15:0];
      end
      if (is_ky) begin
        ky <= access_wdata[15:0];
      end
      if (is_elements && elements_value != 12'd0 && elements_value <= WORDS) begin
        elements <= elements_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temperatures <= '0;
    end else if (immediate && write && is_temp) begin
      temperatures[temp_index] <= access_wdata[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Coordinate window
  // ---------------------------------------------------------------------------

  // The word steps after a COORD_HI write and after a COORD_HI read with a
  // valid pointer, and wraps within the tile.
  assign step_pointer = coord_write_done || (immediate && read && is_coord_hi && pointer_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_tile <= '0;
      pointer_word <= '0;
    end else if (immediate && write && is_pointer) begin
      pointer_tile <= access_wdata[15:12];
      pointer_word <= access_wdata[10:0];
    end else if (step_pointer) begin
      pointer_word <= pointer_word + 11'd1;
    end
  end

  // Either reset invalidates the pointer and the staged halves. The
  // configuration reset arrives as a level and wins over a write in flight.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_ready) begin
      pointer_valid      <= 1'b0;
      staged_coord_valid <= 1'b0;
      staged_curve_valid <= 1'b0;
    end else if (immediate && write) begin
      if (is_pointer) begin
        pointer_valid <= access_wdata[15:12] < 4'd12;
      end
      if (is_coord_lo) begin
        staged_coord_valid <= 1'b1;
      end
      if (is_curve_lo) begin
        staged_curve_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (immediate && write && is_coord_lo) begin
      staged_coord <= access_wdata[25:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latched_r <= '0;
    end else if (coord_read_valid) begin
      latched_r <= coord_read_data[38:26];
    end
  end

  // ---------------------------------------------------------------------------
  // Curve window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (immediate && write && is_curve_lo) begin
      staged_curve <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latched_curve <= '0;
    end else if (curve_read_valid) begin
      latched_curve <= curve_read_data[63:32];
    end
  end

endmodule
