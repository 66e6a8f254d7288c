// =============================================================================
// hpg_top_tb.sv
// Self-checking testbench of the pattern generator
// =============================================================================

module hpg_top_tb #(
  parameter int SEGMENTS = 32
);

  // ===========================================================================
  // Sizes and register map
  // ===========================================================================

  localparam int TILES          = 12;
  localparam int WORDS          = 2048;
  localparam int CURVE_WORDS    = 256;
  localparam int COEF_SETS      = 8;
  localparam int TEMP_SETS      = 6;
  localparam int SMALL_WORDS    = 64;
  localparam int EXPECT_DEPTH   = 2 * TILES * WORDS;
  localparam int ERROR_LIMIT    = 20;
  localparam int ACK_LIMIT      = 3000;
  localparam int SATURATED      = 63;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_COMMAND   = 12'h001;
  localparam logic [11:0] REG_STATUS    = 12'h002;
  localparam logic [11:0] REG_ELEMENTS  = 12'h003;
  localparam logic [11:0] REG_BETA      = 12'h004;
  localparam logic [11:0] REG_KX        = 12'h005;
  localparam logic [11:0] REG_KY        = 12'h006;
  localparam logic [11:0] REG_SWEEPS    = 12'h007;
  localparam logic [11:0] REG_TEMP0     = 12'h008;
  localparam logic [11:0] REG_COORD_PTR = 12'h020;
  localparam logic [11:0] REG_COORD_LO  = 12'h021;
  localparam logic [11:0] REG_COORD_HI  = 12'h022;
  localparam logic [11:0] REG_CURVE     = 12'h200;

  localparam logic [31:0] ID_VALUE      = 32'h4850_4702;
  localparam logic [31:0] CMD_COMMIT    = 32'h1;
  localparam logic [31:0] CMD_UPDATE    = 32'h2;
  localparam logic [31:0] CMD_CLEAR     = 32'h4;

  localparam logic [31:0] ST_SWEEP       = 32'h01;
  localparam logic [31:0] ST_HELD        = 32'h02;
  localparam logic [31:0] ST_COMMIT_BUSY = 32'h04;
  localparam logic [31:0] ST_UPDATE_BUSY = 32'h08;
  localparam logic [31:0] ST_ARMED       = 32'h10;
  localparam logic [31:0] ST_ERROR       = 32'h20;
  localparam logic [31:0] ST_OVERRUNS    = 32'hff00;
  localparam logic [31:0] ST_ALL         = 32'hffffffff;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        refresh_trigger;
  logic [11:0] drive_valid;
  logic [71:0] drive_code;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  // Netlists have no parameters, so the default build takes the design as it
  // stands. Only a build at another segment count passes SEGMENTS on.
`ifdef DUT_SEGMENTS
  hpg_top #(.SEGMENTS(SEGMENTS)) dut (
`else
  hpg_top dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .refresh_trigger (refresh_trigger),
    .drive_valid     (drive_valid),
    .drive_code      (drive_code),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clocks and cycle count
  // ===========================================================================

  real    period_ns            = 0.889;
  bit     clock_follows_config = 1'b0;
  int     speed_high_ps        = 445;
  int     speed_low_ps         = 444;
  int     clk_high_ps          = 445;
  int     clk_low_ps           = 444;
  longint cycle                = 0;

  // The period is split into whole picoseconds so that it stays exact.
  initial begin : compute_clock
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = $rtoi(period_ns * 1000.0 + 0.5);
    speed_high_ps = (period_ps + 1) / 2;
    speed_low_ps  = period_ps - speed_high_ps;
    clk_high_ps   = speed_high_ps;
    clk_low_ps    = speed_low_ps;
    clk = 1'b0;
    forever begin
      if (clock_follows_config) begin
        @(cfg_clk);
        clk = !cfg_clk;
      end else if (clk) begin
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end else begin
        #(clk_low_ps * 1ps);
        clk = 1'b1;
      end
    end
  end

  initial begin : config_clock
    cfg_clk = 1'b0;
    #2.5ns;
    forever begin
      cfg_clk = 1'b1;
      #5ns;
      cfg_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Register loads run clk at the period of cfg_clk, in antiphase. Every
  // clock edge costs the same in simulation whatever the design does, and the
  // port crossing works at any clock ratio, so shared edges make the loads
  // several times cheaper. In antiphase each synchronizer samples half a
  // cycle after the far side changes, which saves about a tenth again. The
  // workload keeps clk at speed throughout, because power is taken from that
  // run and its clock must be the signed-off one from start to end.
  task automatic clock_for_loading();
    clock_follows_config = 1'b1;
    idle_cycles(2);
  endtask

  task automatic clock_at_speed();
    clock_follows_config = 1'b0;
    idle_cycles(4);
  endtask

  // Minimum reset length
  function automatic real reset_min_ns();
    real clock_ns;
    clock_ns = clock_follows_config ? 640.0 : 64.0 * (clk_high_ps + clk_low_ps) / 1000.0;
    return (clock_ns > 50.0) ? clock_ns : 50.0;
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int    errors      = 0;
  string test_name   = "smoke";
  real   watchdog_us = 0.0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] error: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    $finish;
  endtask

  initial begin : error_stop
    wait (errors >= ERROR_LIMIT);
    note("too many errors, stopping");
    finish_bench();
  end

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  // ===========================================================================
  // Cases
  // ===========================================================================

  logic [15:0] manifest     [16];
  logic [38:0] coord_case   [TILES * WORDS];
  logic [63:0] curve_case   [CURVE_WORDS];
  logic [47:0] coef_case    [COEF_SETS];
  logic [95:0] temp_case    [TEMP_SETS];
  logic [5:0]  expect_code  [EXPECT_DEPTH];
  logic [38:0] coord_mirror [TILES * WORDS];
  logic [63:0] curve_mirror [CURVE_WORDS];

  int segments         = 32;
  int residual_coef    = 7;
  int workload_coef[2] = '{0, 0};
  int workload_temp[2] = '{0, 0};
  int held_last_old    = 0;
  int held_old_code    = 0;
  int held_new_code    = 0;

  string cases_folder = "tests/cases";

  task automatic read_cases(bit full);
    void'($value$plusargs("cases=%s", cases_folder));
    $readmemh({cases_folder, "/manifest.hex"}, manifest);
    $readmemh({cases_folder, "/coord.hex"}, coord_case);
    $readmemh({cases_folder, "/curve.hex"}, curve_case);
    $readmemh({cases_folder, "/coef.hex"}, coef_case);
    $readmemh({cases_folder, "/temp.hex"}, temp_case);
    if (full)
      $readmemh({cases_folder, "/expect_full.hex"}, expect_code);
    else
      $readmemh({cases_folder, "/expect_small.hex"}, expect_code);
    if (manifest[1] != COEF_SETS || manifest[2] != TEMP_SETS || manifest[3] != SMALL_WORDS ||
        $isunknown(manifest[9]) || $isunknown(manifest[10]) || $isunknown(manifest[11]))
      fail($sformatf("%s does not match the testbench, so the cases must be generated again", cases_folder));
    if (manifest[0] != SEGMENTS)
      fail($sformatf("%s holds cases for SEGMENTS = %0d, but the design is built with %0d",
                     cases_folder, manifest[0], SEGMENTS));
`ifndef DUT_SEGMENTS
    if (SEGMENTS != 32)
      fail($sformatf("testbench: SEGMENTS = %0d is not passed to the design without DUT_SEGMENTS", SEGMENTS));
`endif
    segments         = manifest[0];
    residual_coef    = manifest[4];
    workload_coef[0] = manifest[5];
    workload_temp[0] = manifest[6];
    workload_coef[1] = manifest[7];
    workload_temp[1] = manifest[8];
    held_last_old    = manifest[9];
    held_old_code    = manifest[10];
    held_new_code    = manifest[11];
    for (int index = 0; index < CURVE_WORDS; index++)
      curve_mirror[index] = curve_case[index];
    note($sformatf("cases for SEGMENTS = %0d from %s", segments, cases_folder));
  endtask

  function automatic int config_id(int coef, int temp);
    return coef * TEMP_SETS + temp;
  endfunction

  function automatic longint unsigned config_bit(int coef, int temp);
    return longint'(1) << config_id(coef, temp);
  endfunction

  // ===========================================================================
  // Drive monitor
  // ===========================================================================

  typedef struct packed {
    int              elements;
    longint unsigned candidates;
  } refresh_t;

  typedef struct packed {
    longint          first_cycle;
    longint          last_cycle;
    longint unsigned matched;
    longint unsigned candidates;
    int              elements;
  } result_t;

  refresh_t        expected[$];
  result_t         results[$];
  refresh_t        current;
  refresh_t        stream_refresh;
  bit              monitor_on     = 1'b0;
  bit              stream_on      = 1'b0;
  bit              in_refresh     = 1'b0;
  bit              stray          = 1'b0;
  bit              reported       = 1'b0;
  int              element        = 0;
  int              started        = 0;
  int              check_words    = 0;
  int              expect_words   = SMALL_WORDS;
  longint unsigned matched        = 0;
  longint          first_cycle    = 0;
  string           first_mismatch = "";

  // Configuration 63 stands for every code at 63, as with zero coefficients.
  function automatic logic [5:0] expected_code(int candidate, int tile, int index);
    if (candidate == SATURATED)
      return 6'd63;
    return expect_code[(candidate * TILES + tile) * expect_words + index];
  endfunction

  function automatic void compare_element();
    for (int candidate = 0; candidate < 64; candidate++) begin
      if (matched[candidate]) begin
        for (int tile = 0; tile < TILES; tile++) begin
          if (drive_code[6*tile +: 6] !== expected_code(candidate, tile, element)) begin
            if (first_mismatch == "")
              first_mismatch = $sformatf("configuration %0d, tile %0d element %0d gives %0d, expected %0d",
                                         candidate, tile, element, drive_code[6*tile +: 6],
                                         expected_code(candidate, tile, element));
            matched[candidate] = 1'b0;
            break;
          end
        end
      end
    end
  endfunction

  function automatic void report_mismatch();
    if (current.candidates != 0 && matched == 0 && !reported) begin
      fail($sformatf("refresh from cycle %0d matches no allowed configuration (%0h); first difference: %s",
                     first_cycle, current.candidates, first_mismatch));
      reported = 1'b1;
    end
  endfunction

  function automatic void close_refresh();
    result_t result;
    result.first_cycle = first_cycle;
    result.last_cycle  = cycle;
    result.matched     = matched;
    result.candidates  = current.candidates;
    result.elements    = element;
    results.push_back(result);
    report_mismatch();
    in_refresh = 1'b0;
  endfunction

  function automatic void step_element();
    if (current.candidates[SATURATED] || (current.candidates != 0 && element < check_words))
      compare_element();
    element++;
    if (element == check_words)
      report_mismatch();
    if (element == current.elements)
      close_refresh();
  endfunction

  function automatic void monitor_step();
    for (int tile = 0; tile < TILES; tile++)
      if (!drive_valid[tile] && drive_code[6*tile +: 6] != 6'd0)
        fail($sformatf("tile %0d drives code %0d with drive_valid low", tile, drive_code[6*tile +: 6]));
    if (drive_valid != 12'h000 && drive_valid != 12'hfff)
      fail($sformatf("drive_valid is %03h, so the tiles are out of step", drive_valid));

    if (stray) begin
      stray = (drive_valid != 12'h000);
    end else if (in_refresh) begin
      if (drive_valid == 12'hfff) begin
        step_element();
      end else begin
        fail($sformatf("refresh from cycle %0d stopped after %0d of %0d elements",
                       first_cycle, element, current.elements));
        close_refresh();
      end
    end else if (drive_valid != 12'h000) begin
      if (expected.size() > 0) begin
        current = expected.pop_front();
      end else if (stream_on) begin
        current = stream_refresh;
      end else begin
        fail($sformatf("drive output at cycle %0d with no refresh expected", cycle));
        stray = 1'b1;
        return;
      end
      in_refresh     = 1'b1;
      reported       = 1'b0;
      element        = 0;
      matched        = current.candidates;
      first_cycle    = cycle;
      first_mismatch = "";
      started++;
      step_element();
    end
  endfunction

  always @(negedge clk)
    if (monitor_on)
      monitor_step();

  function automatic void mute_monitor();
    monitor_on = 1'b0;
    in_refresh = 1'b0;
    stray      = 1'b0;
    expected.delete();
  endfunction

  function automatic void expect_refresh(int elements, longint unsigned candidates);
    refresh_t entry;
    entry.elements   = elements;
    entry.candidates = candidates;
    expected.push_back(entry);
  endfunction

  task automatic wait_results(int count, int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (results.size() < count && cycle < deadline)
      @(negedge clk);
    if (results.size() < count)
      fail($sformatf("%0d refreshes seen within %0d cycles, %0d expected", results.size(), limit_cycles, count));
  endtask

  task automatic wait_outputs_idle(int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      quiet = (drive_valid == 12'h000 && !in_refresh) ? quiet + 1 : 0;
    end
  endtask

  // ===========================================================================
  // Refresh trigger
  // ===========================================================================

  longint trigger_cycle = 0;
  bit     stream_run    = 1'b0;

  // One-cycle trigger pulse
  task automatic trigger_now();
    refresh_trigger = 1'b1;
    trigger_cycle   = cycle + 1;
    @(negedge clk);
    refresh_trigger = 1'b0;
  endtask

  task automatic trigger();
    @(negedge clk);
    trigger_now();
  endtask

  // Full-rate trigger stream
  task automatic start_stream(int elements, longint unsigned candidates);
    stream_refresh.elements   = elements;
    stream_refresh.candidates = candidates;
    stream_on  = 1'b1;
    stream_run = 1'b1;
    fork
      while (stream_run)
        trigger();
    join_none
  endtask

  task automatic stop_stream();
    stream_run = 1'b0;
    idle_cycles(4);
    wait_outputs_idle(64);
    stream_on = 1'b0;
  endtask

  // ===========================================================================
  // Register port host
  // ===========================================================================

  longint request_cycle = 0;
  longint ack_cycle     = 0;

  task automatic host_raise(logic write, logic [11:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    while (reg_ack !== 1'b0)
      @(negedge cfg_clk);
    reg_write     = write;
    reg_addr      = address;
    reg_wdata     = data;
    reg_req       = 1'b1;
    request_cycle = cycle;
  endtask

  task automatic host_finish(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited == ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the %s of address %03h within %0d cfg_clk cycles",
                       reg_write ? "write" : "read", reg_addr, ACK_LIMIT));
        finish_bench();
      end
    end while (reg_ack !== 1'b1);
    data      = reg_rdata;
    ack_cycle = cycle;
    reg_req   = 1'b0;
    host_release();
  endtask

  task automatic host_release();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited == ACK_LIMIT) begin
        fail("reg_ack stays high after reg_req fell");
        finish_bench();
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    host_raise(1'b1, address, data);
    host_finish(unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    host_raise(1'b0, address, 32'h0);
    host_finish(data);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: address %03h reads %08h, expected %08h under mask %08h", what, address, data, want, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic wait_status_clear(logic [31:0] mask, string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while ((status & mask) != 0 && reads < 400);
    if ((status & mask) != 0)
      fail($sformatf("%s: STATUS stays %08h", what, status));
  endtask

  task automatic clear_flags();
    write_register(REG_COMMAND, CMD_CLEAR);
  endtask

  // ===========================================================================
  // Register port monitor
  // ===========================================================================

  bit port_monitor_on    = 1'b0;
  bit request_at_edge    = 1'b0;
  bit shift_at_edge      = 1'b0;
  bit ack_before         = 1'b0;
  int compute_reset_age  = 0;
  int config_reset_age   = 0;

  always @(posedge cfg_clk) begin
    request_at_edge   = reg_req;
    shift_at_edge     = scan_en;
    compute_reset_age = rst_n ? 0 : compute_reset_age + 1;
    config_reset_age  = cfg_rst_n ? 0 : config_reset_age + 1;
  end

  // An acknowledge already on its way may still arrive in the first cfg_clk
  // cycles of a compute reset, so the check starts at the fourth edge.
  // With scan_en high the port registers shift their chain, so the port is
  // judged only after edges taken in functional mode.
  always @(negedge cfg_clk) begin
    if (port_monitor_on && !shift_at_edge) begin
      if (!reg_ack && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
      // The port takes cfg_rst_n one edge late, so on the first edge of a
      // configuration reset it can still finish a transfer whose request the
      // host dropped with the reset.
      if (reg_ack && !ack_before) begin
        if (!request_at_edge && config_reset_age != 1)
          fail("reg_ack rose without reg_req");
        if (compute_reset_age > 3)
          fail("reg_ack rose while rst_n was held low");
      end
      if (reg_ack && config_reset_age > 1)
        fail("reg_ack stays high during cfg_rst_n");
    end
    ack_before = reg_ack;
  end

  // ===========================================================================
  // Configuration state as the testbench tracks it
  // ===========================================================================

  int shadow_coef    = -1;
  int bank_temp[2]   = '{-1, -1};
  int bank_select    = 0;
  bit bank_armed     = 1'b0;
  int elements_value = WORDS;

  // Sweep starts since the last compute reset: the refreshes that the drive
  // monitor has seen, and those run with the monitor muted
  int started_at_reset   = 0;
  int unmonitored_sweeps = 0;

  function automatic void track_compute_reset();
    bank_select        = 0;
    bank_armed         = 1'b0;
    elements_value     = WORDS;
    started_at_reset   = started;
    unmonitored_sweeps = 0;
  endfunction

  function automatic logic [31:0] sweeps_seen();
    return 32'(16'(started - started_at_reset + unmonitored_sweeps));
  endfunction

  function automatic longint unsigned next_candidates();
    int select;
    int temp;
    select = bank_armed ? 1 - bank_select : bank_select;
    temp   = bank_temp[select];
    if (shadow_coef < 0 || temp < 0)
      return 0;
    return config_bit(shadow_coef, temp);
  endfunction

  function automatic int active_temp();
    return bank_temp[bank_select];
  endfunction

  function automatic void track_sweep_start();
    if (bank_armed) begin
      bank_select = 1 - bank_select;
      bank_armed  = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  longint release_cycle = 0;

  task automatic compute_reset_release();
    rst_n         = 1'b1;
    release_cycle = cycle;
    track_compute_reset();
    @(negedge clk);
    if (drive_valid !== 12'h000 || drive_code !== 72'h0)
      fail("drive outputs are not cleared by rst_n");
    monitor_on = 1'b1;
  endtask

  task automatic compute_reset(real hold_ns);
    @(negedge clk);
    mute_monitor();
    rst_n = 1'b0;
    #(hold_ns * 1ns);
    compute_reset_release();
  endtask

  task automatic config_reset(real hold_ns);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(hold_ns * 1ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets(real hold_ns);
    @(negedge clk);
    mute_monitor();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(hold_ns * 1ns);
    cfg_rst_n = 1'b1;
    compute_reset_release();
  endtask

  task automatic start_bench(bit minimum_reset);
    reg_req         = 1'b0;
    reg_write       = 1'b0;
    reg_addr        = 12'h0;
    reg_wdata       = 32'h0;
    refresh_trigger = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 10'h0;
    rst_n           = 1'b0;
    cfg_rst_n       = 1'b0;
    mute_monitor();
    results.delete();
    both_resets(minimum_reset ? reset_min_ns() : 120.0);
    port_monitor_on = 1'b1;
    idle_cycles(8);
    check_register(REG_ID, ID_VALUE, ST_ALL, "ID");
    check_register(REG_ELEMENTS, 32'd2048, ST_ALL, "ELEMENTS after reset");
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after reset");
  endtask

  // ===========================================================================
  // Loading and configuration
  // ===========================================================================

  // Curves bracketing the given sets
  task automatic load_curves(logic [TEMP_SETS-1:0] sets);
    bit          needed[16];
    logic [7:0]  temp;
    for (int point = 0; point < 16; point++)
      needed[point] = 1'b0;
    for (int set = 0; set < TEMP_SETS; set++) begin
      if (sets[set]) begin
        for (int tile = 0; tile < TILES; tile++) begin
          temp = temp_case[set][8*tile +: 8];
          needed[temp[7:4]] = 1'b1;
          needed[(temp[7:4] == 4'd15) ? 15 : temp[7:4] + 1] = 1'b1;
        end
      end
    end
    for (int word = 0; word < CURVE_WORDS; word++) begin
      if (needed[word / 16] && word % 16 < segments / 2) begin
        write_register(REG_CURVE + 12'(2 * word), curve_case[word][31:0]);
        write_register(REG_CURVE + 12'(2 * word + 1), curve_case[word][63:32]);
        curve_mirror[word] = curve_case[word];
      end
    end
  endtask

  task automatic load_coordinates(int words);
    for (int tile = 0; tile < TILES; tile++) begin
      write_register(REG_COORD_PTR, {16'h0, 4'(tile), 1'b0, 11'h0});
      for (int word = 0; word < words; word++) begin
        // A word that repeats {y, x} reuses the staged half, which COORD_HI keeps.
        if (word == 0 || coord_case[tile * WORDS + word][25:0] != coord_case[tile * WORDS + word - 1][25:0])
          write_register(REG_COORD_LO, {6'h0, coord_case[tile * WORDS + word][25:0]});
        write_register(REG_COORD_HI, {19'h0, coord_case[tile * WORDS + word][38:26]});
        coord_mirror[tile * WORDS + word] = coord_case[tile * WORDS + word];
      end
    end
    check_words = (words < expect_words) ? words : expect_words;
  endtask

  task automatic load_all(int words);
    clock_for_loading();
    load_curves('1);
    load_coordinates(words);
    clock_at_speed();
  endtask

  task automatic write_coordinate(int tile, int word, logic [38:0] value);
    write_register(REG_COORD_PTR, {16'h0, 4'(tile), 1'b0, 11'(word)});
    write_register(REG_COORD_LO, {6'h0, value[25:0]});
    write_register(REG_COORD_HI, {19'h0, value[38:26]});
    coord_mirror[tile * WORDS + word] = value;
  endtask

  task automatic read_coordinate(int tile, int word, output logic [38:0] value);
    logic [31:0] low;
    logic [31:0] high;
    write_register(REG_COORD_PTR, {16'h0, 4'(tile), 1'b0, 11'(word)});
    read_register(REG_COORD_LO, low);
    read_register(REG_COORD_HI, high);
    if (low[31:26] != 0 || high[31:13] != 0)
      fail($sformatf("coordinate read of tile %0d word %0d sets unused bits (%08h, %08h)", tile, word, low, high));
    value = {high[12:0], low[25:0]};
  endtask

  task automatic check_coordinate(int tile, int word, string what);
    logic [38:0] value;
    read_coordinate(tile, word, value);
    if (value !== coord_mirror[tile * WORDS + word])
      fail($sformatf("%s: tile %0d word %0d holds %010h, expected %010h",
                     what, tile, word, value, coord_mirror[tile * WORDS + word]));
  endtask

  task automatic read_curve(int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(REG_CURVE + 12'(2 * word), low);
    read_register(REG_CURVE + 12'(2 * word + 1), high);
    value = {high, low};
  endtask

  task automatic check_curve(int word, string what);
    logic [63:0] value;
    read_curve(word, value);
    if (value !== curve_mirror[word])
      fail($sformatf("%s: curve word %0d holds %016h, expected %016h", what, word, value, curve_mirror[word]));
  endtask

  task automatic write_curve(int word, logic [63:0] value);
    write_register(REG_CURVE + 12'(2 * word), value[31:0]);
    write_register(REG_CURVE + 12'(2 * word + 1), value[63:32]);
    curve_mirror[word] = value;
  endtask

  task automatic write_coefficients(int set);
    write_register(REG_BETA, {16'h0, coef_case[set][47:32]});
    write_register(REG_KX, {16'h0, coef_case[set][31:16]});
    write_register(REG_KY, {16'h0, coef_case[set][15:0]});
  endtask

  task automatic write_temperatures(int set);
    for (int tile = 0; tile < TILES; tile++)
      write_register(REG_TEMP0 + 12'(tile), {24'h0, temp_case[set][8*tile +: 8]});
  endtask

  task automatic set_elements(int count);
    write_register(REG_ELEMENTS, count);
    elements_value = count;
  endtask

  task automatic commit(int set);
    write_coefficients(set);
    write_register(REG_COMMAND, CMD_COMMIT);
    wait_status_clear(ST_COMMIT_BUSY, "commit");
    shadow_coef = set;
  endtask

  // An armed exchange would hold the SEG messages until a sweep, so none may be armed here.
  task automatic update(int set);
    if (bank_armed)
      fail("testbench: update issued while an exchange is armed");
    write_temperatures(set);
    write_register(REG_COMMAND, CMD_UPDATE);
    wait_status_clear(ST_UPDATE_BUSY, "update");
    bank_temp[1 - bank_select] = set;
    bank_armed = 1'b1;
  endtask

  // Checked refresh from idle
  task automatic refresh();
    int count;
    count = results.size();
    expect_refresh(elements_value, next_candidates());
    track_sweep_start();
    trigger();
    wait_results(count + 1, elements_value + 400);
  endtask

  task automatic standard_setup(int words, int elements);
    load_all(words);
    set_elements(elements);
    update(0);
    commit(0);
    refresh();
  endtask

  // ===========================================================================
  // Result checks
  // ===========================================================================

  function automatic int matched_config(result_t result);
    for (int candidate = 0; candidate < 64; candidate++)
      if (result.matched[candidate])
        return candidate;
    return -1;
  endfunction

  // Forward-only configuration order
  function automatic void check_forward(int first, int coef_order[$], int temp_order[$], string what);
    int coef_rank;
    int temp_rank;
    int candidate;
    int place;
    coef_rank = 0;
    temp_rank = 0;
    for (int index = first; index < results.size(); index++) begin
      candidate = matched_config(results[index]);
      if (candidate < 0)
        continue;
      place = -1;
      foreach (coef_order[position])
        if (coef_order[position] == candidate / TEMP_SETS)
          place = position;
      if (place < coef_rank)
        fail($sformatf("%s: refresh from cycle %0d goes back to coefficient set %0d",
                       what, results[index].first_cycle, candidate / TEMP_SETS));
      else
        coef_rank = place;
      place = -1;
      foreach (temp_order[position])
        if (temp_order[position] == candidate % TEMP_SETS)
          place = position;
      if (place < temp_rank)
        fail($sformatf("%s: refresh from cycle %0d goes back to temperature set %0d",
                       what, results[index].first_cycle, candidate % TEMP_SETS));
      else
        temp_rank = place;
    end
  endfunction

  // Old set gone from the second later refresh (-1 to skip)
  function automatic void check_left(int first, longint after, int old_coef, int old_temp, string what);
    int later;
    int candidate;
    later = 0;
    for (int index = first; index < results.size(); index++) begin
      if (results[index].first_cycle >= after + fill_cycles) begin
        later++;
        candidate = matched_config(results[index]);
        if (later >= 2 && candidate >= 0 &&
            (candidate / TEMP_SETS == old_coef || candidate % TEMP_SETS == old_temp))
          fail($sformatf("%s: refresh from cycle %0d still uses configuration %0d, accepted before cycle %0d",
                         what, results[index].first_cycle, candidate, after));
      end
    end
    if (later < 2)
      fail($sformatf("%s: fewer than two refreshes after cycle %0d", what, after));
  endfunction

  function automatic void check_not_before(int first, longint limit, int candidate, string what);
    for (int index = first; index < results.size(); index++)
      if (results[index].first_cycle < limit && results[index].matched[candidate])
        fail($sformatf("%s: refresh from cycle %0d already uses configuration %0d", what,
                       results[index].first_cycle, candidate));
  endfunction

  longint fill_cycles = 0;

  task automatic measure_fill();
    result_t last;
    last        = results[results.size() - 1];
    fill_cycles = last.first_cycle - trigger_cycle;
    note($sformatf("trigger to first code %0d cycles, to last code %0d cycles for %0d elements",
                   fill_cycles, last.last_cycle - trigger_cycle, last.elements));
  endtask

  // ===========================================================================
  // smoke: short refreshes, a commit and an update
  // ===========================================================================

  // The whole run stays at speed, so that one run applies the clock period throughout.
  task automatic test_smoke();
    start_bench(1'b0);
    load_curves(6'b101000);
    load_coordinates(12);
    set_elements(12);
    check_register(REG_ELEMENTS, 32'd12, ST_ALL, "ELEMENTS");
    update(3);
    commit(0);
    refresh();
    measure_fill();
    commit(1);
    refresh();
    update(5);
    refresh();
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS when idle");
  endtask

  // ===========================================================================
  // workload: every coordinate word at speed, back-to-back full refreshes
  // ===========================================================================

  task automatic test_workload();
    logic [31:0] status;
    longint      first_trigger;
    real         mean_ns;
    start_bench(1'b0);
    load_curves(6'((1 << workload_temp[0]) | (1 << workload_temp[1])));
    load_coordinates(WORDS);

    // Configuration A active, B waiting in the registers
    write_temperatures(workload_temp[0]);
    write_register(REG_COMMAND, CMD_UPDATE);
    write_coefficients(workload_coef[0]);
    write_register(REG_COMMAND, CMD_COMMIT);
    wait_status_clear(ST_COMMIT_BUSY | ST_UPDATE_BUSY, "configuration A");
    write_temperatures(workload_temp[1]);
    write_coefficients(workload_coef[1]);

    // Refresh 1 with A, and B committed and updated during it
    $display("FIGURE active_start_ns %0d", longint'($realtime));
    expect_refresh(WORDS, 64'h1);
    trigger();
    first_trigger = trigger_cycle;
    write_register(REG_COMMAND, CMD_UPDATE | CMD_COMMIT);
    wait_status_clear(ST_COMMIT_BUSY | ST_UPDATE_BUSY, "configuration B");

    // Refresh 2 held behind refresh 1, then one overrun
    expect_refresh(WORDS, 64'h2);
    trigger();
    trigger();
    read_status(status);
    if (results.size() != 0)
      fail("testbench: refresh 1 ended before refresh 2 was held");
    if ((status & ~ST_ERROR) != (ST_SWEEP | ST_HELD | ST_ARMED | 32'h100))
      fail($sformatf("STATUS %08h in refresh 1 with refresh 2 held, B armed and one overrun", status));
    clear_flags();

    wait_results(2, 2 * WORDS + 400);
    if (results.size() == 2) begin
      if (results[1].first_cycle != results[0].last_cycle + 1)
        fail($sformatf("refresh 2 starts %0d cycles after refresh 1 ends",
                       results[1].first_cycle - results[0].last_cycle - 1));
      $display("FIGURE refresh_cycles %0d", results[0].last_cycle - first_trigger);
      note($sformatf("trigger to first code %0d cycles", results[0].first_cycle - first_trigger));
    end
    $display("FIGURE active_end_ns %0d", longint'($realtime));
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the refreshes");

    // Mean clk period since time zero
    mean_ns = $realtime / real'(cycle);
    if (mean_ns > 1.01 * (speed_high_ps + speed_low_ps) / 1000.0)
      fail($sformatf("clk averages %0.3f ns over the workload, so power would not be taken at speed", mean_ns));
  endtask

  // ===========================================================================
  // races: commits and updates issued in every cycle around a trigger
  // ===========================================================================

  // COMMAND write against a trigger
  task automatic command_against_trigger(logic [31:0] command, int offset);
    longint      base;
    logic [31:0] unused;
    @(negedge cfg_clk);
    base = cycle;
    fork
      begin
        host_raise(1'b1, REG_COMMAND, command);
        host_finish(unused);
      end
      begin
        wait_cycle(base + 11 + offset);
        trigger();
      end
    join
  endtask

  task automatic race_commits();
    int old_coef;
    int new_coef;
    int temp;
    int count;
    int taken;
    old_coef = shadow_coef;
    temp     = active_temp();
    taken    = 0;
    for (int offset = -8; offset <= 56; offset++) begin
      new_coef = (old_coef == 1) ? 2 : 1;
      clock_for_loading();
      write_coefficients(new_coef);
      clock_at_speed();
      count = results.size();
      expect_refresh(elements_value, config_bit(old_coef, temp) | config_bit(new_coef, temp));
      command_against_trigger(CMD_COMMIT, offset);
      wait_results(count + 1, 600);
      wait_status_clear(ST_COMMIT_BUSY | ST_SWEEP, "commit race");
      shadow_coef = new_coef;
      refresh();
      if (results.size() > count && results[count].matched[config_id(new_coef, temp)])
        taken++;
      old_coef = new_coef;
    end
    note($sformatf("commit race: the racing refresh took the new beam at %0d of 65 offsets", taken));
    if (taken == 0 || taken == 65)
      fail("commit race: the offsets never reach both outcomes");
  endtask

  // Update race probe
  task automatic race_update_probe(int offset, output bit took_new);
    int old_coef;
    int new_coef;
    int old_temp;
    int new_temp;
    int count;
    old_coef = shadow_coef;
    old_temp = active_temp();
    new_coef = (old_coef == 3) ? 4 : 3;
    new_temp = (old_temp == 1) ? 2 : 1;
    clock_for_loading();
    write_temperatures(new_temp);
    write_coefficients(new_coef);
    clock_at_speed();
    count = results.size();
    expect_refresh(elements_value, config_bit(old_coef, old_temp) | config_bit(new_coef, old_temp) |
                                   config_bit(old_coef, new_temp) | config_bit(new_coef, new_temp));
    command_against_trigger(CMD_COMMIT | CMD_UPDATE, offset);
    wait_results(count + 1, 2000);
    took_new = results.size() > count &&
               (results[count].matched[config_id(old_coef, new_temp)] ||
                results[count].matched[config_id(new_coef, new_temp)]);
    wait_status_clear(ST_COMMIT_BUSY | ST_UPDATE_BUSY | ST_SWEEP, "update race");
    shadow_coef = new_coef;
    bank_temp[1 - bank_select] = new_temp;
    bank_armed = 1'b1;
    if (took_new)
      track_sweep_start();
    refresh();
  endtask

  task automatic race_updates();
    int low;
    int high;
    int middle;
    int taken;
    bit took_new;
    low  = -8;
    high = 1500;
    race_update_probe(high, took_new);
    if (!took_new) begin
      fail("update race: a trigger 1,500 cycles after the update still misses it");
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_update_probe(middle, took_new);
      if (took_new)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("update race: a trigger from offset %0d on takes the new curves", high));
    taken = 0;
    for (int offset = high - 16; offset <= high + 7; offset++) begin
      race_update_probe(offset, took_new);
      taken += took_new;
    end
    if (taken == 0 || taken == 24)
      fail("update race: the fine sweep never reaches both outcomes");
  endtask

  task automatic test_races();
    start_bench(1'b0);
    standard_setup(32, 32);
    measure_fill();
    race_commits();
    race_updates();
  endtask

  // ===========================================================================
  // banks: exchanges, commits under full-rate triggers, residual
  // ===========================================================================

  // DR-4 second update
  task automatic two_updates();
    int          coef;
    int          first_temp;
    int          second_temp;
    logic [31:0] status;
    logic [31:0] unused;
    longint      waited_from;
    int          count;
    coef        = shadow_coef;
    first_temp  = 2;
    second_temp = 3;
    update(first_temp);
    clock_for_loading();
    write_temperatures(second_temp);
    clock_at_speed();
    write_register(REG_COMMAND, CMD_UPDATE);
    read_status(status);
    if ((status & (ST_UPDATE_BUSY | ST_ARMED)) != (ST_UPDATE_BUSY | ST_ARMED))
      fail($sformatf("second update: STATUS %08h while the first exchange is armed", status));

    // Third update held
    host_raise(1'b1, REG_COMMAND, CMD_UPDATE);
    waited_from = cycle;
    idle_cycles(400);
    if (reg_ack)
      fail("an update is acknowledged while the previous one waits for its exchange");

    // First exchange, second update
    count = results.size();
    expect_refresh(elements_value, config_bit(coef, first_temp));
    track_sweep_start();
    trigger();
    host_finish(unused);
    note($sformatf("third update acknowledged %0d cycles after it was raised", ack_cycle - waited_from));
    wait_results(count + 1, 600);
    wait_status_clear(ST_SWEEP, "second update");
    bank_temp[1 - bank_select] = second_temp;
    bank_armed = 1'b1;

    // Third update, same temperatures
    refresh();
    wait_status_clear(ST_UPDATE_BUSY, "third update");
    bank_temp[1 - bank_select] = second_temp;
    bank_armed = 1'b1;
    refresh();
    refresh();
  endtask

  // Held update against a second trigger. The edges come from the model, and
  // a trigger one edge late must wait for the FENCE and take the new curves.
  task automatic held_update_probe(bit late);
    int     coef;
    int     old_temp;
    int     new_temp;
    int     count;
    longint exchange_edge;
    longint second_edge;
    longint want_code;
    coef     = shadow_coef;
    old_temp = (active_temp() == 0) ? 1 : 0;
    new_temp = (old_temp == 0) ? 2 : 3;
    update(old_temp);
    clock_for_loading();
    write_temperatures(new_temp);
    clock_at_speed();
    write_register(REG_COMMAND, CMD_UPDATE);
    idle_cycles(32);

    // Exchange, which releases the held update
    count = results.size();
    expect_refresh(elements_value, config_bit(coef, old_temp));
    track_sweep_start();
    trigger();
    exchange_edge = trigger_cycle;

    // Second trigger
    second_edge = exchange_edge + held_last_old + (late ? 1 : 0);
    want_code   = exchange_edge + (late ? held_new_code : held_old_code);
    expect_refresh(elements_value, config_bit(coef, late ? new_temp : old_temp));
    wait_cycle(second_edge - 1);
    trigger_now();
    if (trigger_cycle != second_edge)
      fail($sformatf("testbench: held update trigger sampled at edge %0d, wanted %0d", trigger_cycle, second_edge));
    wait_results(count + 2, held_new_code + 400);
    if (results.size() >= count + 2) begin
      note($sformatf("held update: trigger %0d edges after the exchange, first code at edge %0d",
                     second_edge - exchange_edge, results[count + 1].first_cycle - exchange_edge));
      if (results[count + 1].first_cycle != want_code)
        fail($sformatf("held update: first code at edge %0d, expected %0d",
                       results[count + 1].first_cycle - exchange_edge, want_code - exchange_edge));
    end
    bank_temp[1 - bank_select] = new_temp;
    bank_armed = 1'b1;
    if (late)
      track_sweep_start();
    wait_status_clear(ST_UPDATE_BUSY | ST_SWEEP, "held update");
    refresh();
  endtask

  // Changes under full-rate triggers
  task automatic full_rate_changes();
    int          first;
    int          coef_a;
    int          coef_b;
    int          coef_c;
    int          temp_a;
    int          temp_b;
    longint      commit_b_ack;
    longint      commit_c_request;
    longint      commit_c_ack;
    longint      update_done;
    logic [31:0] status;
    logic [63:0] original;
    int          curve_word;
    coef_a = shadow_coef;
    coef_b = 5;
    coef_c = 6;
    temp_a = active_temp();
    temp_b = 4;
    first  = results.size();
    clock_for_loading();
    write_temperatures(temp_b);
    clock_at_speed();
    start_stream(elements_value, config_bit(coef_a, temp_a) | config_bit(coef_b, temp_a) |
                                 config_bit(coef_c, temp_a) | config_bit(coef_a, temp_b) |
                                 config_bit(coef_b, temp_b) | config_bit(coef_c, temp_b));
    idle_cycles(200);

    // Commit B, then uncommitted C
    write_coefficients(coef_b);
    write_register(REG_COMMAND, CMD_COMMIT);
    commit_b_ack = ack_cycle;
    write_coefficients(coef_c);
    read_status(status);
    if ((status & ST_SWEEP) == 0)
      fail($sformatf("STATUS %08h under full-rate triggers", status));

    // Update with held TEMP and curve writes
    curve_word = 16 * temp_case[temp_b][8*11 + 4 +: 4] + 3;
    original   = curve_mirror[curve_word];
    write_register(REG_COMMAND, CMD_UPDATE);
    write_register(REG_TEMP0 + 12'd11, {24'h0, ~temp_case[temp_b][8*11 +: 8]});
    write_curve(curve_word, ~original);
    wait_status_clear(ST_UPDATE_BUSY, "update under full-rate triggers");
    update_done = ack_cycle;

    // Commit C
    host_raise(1'b1, REG_COMMAND, CMD_COMMIT);
    commit_c_request = request_cycle;
    host_finish(status);
    commit_c_ack = ack_cycle;
    wait_status_clear(ST_COMMIT_BUSY, "commit C under full-rate triggers");
    idle_cycles(8 * elements_value);
    read_status(status);
    if (status[15:8] != 8'hff)
      fail($sformatf("STATUS %08h: overruns do not saturate at 255", status));
    stop_stream();

    check_forward(first, '{coef_a, coef_b, coef_c}, '{temp_a, temp_b}, "full-rate changes");
    check_not_before(first, commit_c_request, config_id(coef_c, temp_a), "coefficient leak");
    check_not_before(first, commit_c_request, config_id(coef_c, temp_b), "coefficient leak");
    check_left(first, commit_b_ack, coef_a, -1, "commit B");
    check_left(first, update_done, -1, temp_a, "update");
    check_left(first, commit_c_ack, coef_b, -1, "commit C");
    note($sformatf("%0d back-to-back refreshes under full-rate triggers", results.size() - first));

    shadow_coef = coef_c;
    bank_temp[1 - bank_select] = temp_b;
    bank_select = 1 - bank_select;
    clear_flags();
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after CLEAR");
    write_curve(curve_word, original);
    write_register(REG_TEMP0 + 12'd11, {24'h0, temp_case[temp_b][8*11 +: 8]});
  endtask

  task automatic elements_during_sweep();
    int count;
    int previous;
    count  = results.size();
    previous = started;
    set_elements(200);
    expect_refresh(200, next_candidates());
    trigger();
    wait (started > previous);
    write_register(REG_ELEMENTS, 20);
    elements_value = 20;
    wait_results(count + 1, 400);
    refresh();
    if (results[results.size() - 1].elements != 20)
      fail("ELEMENTS written during a sweep does not apply to the next one");
  endtask

  // Zero coefficients put every element at full depth, so the residual reaches its largest value.
  task automatic saturated_refresh();
    int count;
    write_register(REG_BETA, 32'h0);
    write_register(REG_KX, 32'h0);
    write_register(REG_KY, 32'h0);
    write_register(REG_COMMAND, CMD_COMMIT);
    wait_status_clear(ST_COMMIT_BUSY, "zero beam");
    set_elements(WORDS);
    count = results.size();
    expect_refresh(WORDS, longint'(1) << SATURATED);
    track_sweep_start();
    trigger();
    wait_results(count + 1, WORDS + 400);
    commit(0);
    set_elements(32);
  endtask

  task automatic residual_case();
    set_elements(48);
    commit(residual_coef);
    refresh();
  endtask

  task automatic test_banks();
    start_bench(1'b0);
    standard_setup(48, 32);
    measure_fill();
    two_updates();
    held_update_probe(1'b0);
    held_update_probe(1'b1);
    full_rate_changes();
    refresh();
    elements_during_sweep();
    residual_case();
    saturated_refresh();
    refresh();
  endtask

  // ===========================================================================
  // startup: triggers right after rst_n, drive_valid framing
  // ===========================================================================

  // DR-7 early triggers
  task automatic early_triggers();
    int     previous;
    int     taken;
    longint candidates;
    update(1);
    refresh();
    update(2);
    refresh();
    taken = 0;
    for (int delay = 1; delay <= 11; delay++) begin
      @(negedge clk);
      mute_monitor();
      rst_n = 1'b0;
      #(reset_min_ns() * 1ns);
      rst_n         = 1'b1;
      release_cycle = cycle;
      track_compute_reset();
      candidates = next_candidates();
      monitor_on = 1'b1;
      expect_refresh(WORDS, candidates);
      previous = started;
      wait_cycle(release_cycle + ((delay == 11) ? 80 : delay) - 1);
      trigger_now();
      idle_cycles(fill_cycles + check_words + 40);
      if (started > previous) begin
        taken++;
      end else begin
        expected.delete();
        if (delay == 11)
          fail("a trigger 80 cycles after rst_n is released starts no refresh");
      end
    end
    note($sformatf("%0d of the 10 early triggers started a refresh", taken - 1));
    wait_outputs_idle(16);
  endtask

  task automatic trigger_through_reset();
    int previous;
    previous = started;
    @(negedge clk);
    refresh_trigger = 1'b1;
    compute_reset(reset_min_ns());
    idle_cycles(20);
    refresh_trigger = 1'b0;
    idle_cycles(100);
    if (started != previous)
      fail("a trigger level held through rst_n starts a refresh");
  endtask

  task automatic short_refreshes();
    int first;
    set_elements(1);
    refresh();
    set_elements(2);
    refresh();
    set_elements(1);
    first = results.size();
    start_stream(1, next_candidates());
    idle_cycles(60);
    stop_stream();
    if (results.size() - first < 10)
      fail($sformatf("only %0d one-element refreshes under full-rate triggers", results.size() - first));
  endtask

  // Commit and update under full-rate triggers with refreshes too short for
  // elem_first to leave E7 between sweep starts, so that only the sweep start
  // hold lets COEF and SWAP out.
  task automatic changes_under_short_refreshes();
    int          first;
    int          coef_old;
    int          coef_new;
    int          temp_old;
    int          temp_new;
    longint      accepted;
    longint      deadline;
    longint      finished;
    logic [31:0] status;
    coef_old = shadow_coef;
    coef_new = (coef_old == 3) ? 4 : 3;
    temp_old = active_temp();
    temp_new = (temp_old == 4) ? 5 : 4;
    set_elements(8);
    clock_for_loading();
    write_temperatures(temp_new);
    write_coefficients(coef_new);
    clock_at_speed();
    first = results.size();
    start_stream(8, config_bit(coef_old, temp_old) | config_bit(coef_new, temp_old) |
                    config_bit(coef_old, temp_new) | config_bit(coef_new, temp_new));
    idle_cycles(40);

    // Both busy flags clear while the triggers go on
    write_register(REG_COMMAND, CMD_COMMIT | CMD_UPDATE);
    accepted = ack_cycle;
    deadline = cycle + 1500;
    do
      read_status(status);
    while ((status & (ST_COMMIT_BUSY | ST_UPDATE_BUSY)) != 0 && cycle < deadline);
    finished = ack_cycle;
    if ((status & (ST_COMMIT_BUSY | ST_UPDATE_BUSY)) != 0)
      fail($sformatf("STATUS %08h: a commit and an update are still busy %0d cycles into %s",
                     status, cycle - accepted, "back-to-back refreshes of 8 elements"));
    idle_cycles(200);
    stop_stream();
    note($sformatf("commit and update done within %0d cycles under %0d refreshes of 8 elements",
                   finished - accepted, results.size() - first));

    check_forward(first, '{coef_old, coef_new}, '{temp_old, temp_new}, "short refreshes");
    check_left(first, accepted, coef_old, -1, "commit under short refreshes");
    check_left(first, finished, -1, temp_old, "update under short refreshes");
    shadow_coef = coef_new;
    bank_temp[1 - bank_select] = temp_new;
    bank_select = 1 - bank_select;
    clear_flags();
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the short refreshes");
  endtask

  // Shift-mode controls inside a reset
  task automatic test_controls_in_reset();
    @(negedge clk);
    mute_monitor();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    idle_cycles(4);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    idle_cycles(8);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    idle_cycles(24);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    idle_cycles(8);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(reset_min_ns() * 1ns);
    cfg_rst_n = 1'b1;
    compute_reset_release();
    idle_cycles(8);
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after test_mode");
  endtask

  task automatic test_startup();
    start_bench(1'b0);
    test_controls_in_reset();
    standard_setup(32, 32);
    measure_fill();
    early_triggers();
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the early triggers");
    check_register(REG_ELEMENTS, 32'd2048, ST_ALL, "ELEMENTS after rst_n");
    trigger_through_reset();
    short_refreshes();
    changes_under_short_refreshes();
  endtask

  // ===========================================================================
  // access: register map, staging, coordinate access under refreshes
  // ===========================================================================

  task automatic invalid_accesses();
    logic [31:0] data;
    write_register(REG_COORD_LO, 32'h155_5555);
    write_register(REG_COORD_HI, 32'h0aaa);
    check_register(REG_STATUS, ST_ERROR, ST_ALL, "COORD_HI write with no pointer after reset");
    clear_flags();
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after CLEAR");
    write_register(REG_COORD_PTR, 32'h0000_c005);
    read_register(REG_COORD_LO, data);
    if (data != 0)
      fail($sformatf("COORD_LO read with tile 12 returns %08h", data));
    check_register(REG_STATUS, ST_ERROR, ST_ALL, "COORD_LO read with tile 12");
    clear_flags();
    write_register(REG_COORD_PTR, 32'h0000_f7ff);
    write_register(REG_COORD_HI, 32'h1fff);
    check_register(REG_STATUS, ST_ERROR, ST_ALL, "COORD_HI write with tile 15");
    clear_flags();
  endtask

  task automatic register_map();
    logic [31:0] data;
    logic [11:0] unlisted[9] = '{12'h014, 12'h01f, 12'h023, 12'h024, 12'h0ff,
                                 12'h1ff, 12'h400, 12'h800, 12'hfff};
    check_register(REG_COMMAND, 32'h0, ST_ALL, "COMMAND");
    write_register(REG_BETA, 32'hffff_9abc);
    write_register(REG_KX, 32'h1234_5678);
    write_register(REG_KY, 32'h8000_0001);
    check_register(REG_BETA, 32'h9abc, ST_ALL, "BETA");
    check_register(REG_KX, 32'h5678, ST_ALL, "KX");
    check_register(REG_KY, 32'h0001, ST_ALL, "KY");
    for (int tile = 0; tile < TILES; tile++)
      write_register(REG_TEMP0 + 12'(tile), 32'hffff_ff00 | 32'(17 * tile + 3));
    for (int tile = 0; tile < TILES; tile++)
      check_register(REG_TEMP0 + 12'(tile), 32'(17 * tile + 3), ST_ALL, "TEMP");
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'hffff_ffff);
      check_register(unlisted[index], 32'h0, ST_ALL, "unlisted address");
    end
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hffff_ffff);
    check_register(REG_ID, ID_VALUE, ST_ALL, "ID after a write");
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after writes to unlisted addresses");
    check_register(REG_BETA, 32'h9abc, ST_ALL, "BETA after writes to unlisted addresses");

    // ELEMENTS range
    write_register(REG_ELEMENTS, 32'd0);
    write_register(REG_ELEMENTS, 32'd2049);
    write_register(REG_ELEMENTS, 32'd4095);
    check_register(REG_ELEMENTS, elements_value, ST_ALL, "ELEMENTS after values out of range");
    write_register(REG_ELEMENTS, 32'hffff_0010);
    check_register(REG_ELEMENTS, 32'd16, ST_ALL, "ELEMENTS with upper bits set");
    write_register(REG_ELEMENTS, 32'd2048);
    check_register(REG_ELEMENTS, 32'd2048, ST_ALL, "ELEMENTS at 2048");
  endtask

  // DR-10 every bit
  task automatic every_bit();
    logic [38:0] coord_patterns[4] = '{39'h7f_ffff_ffff, 39'h00_0000_0000, 39'h55_5555_5555, 39'h2a_aaaa_aaaa};
    logic [63:0] curve_patterns[4] = '{64'hffff_ffff_ffff_ffff, 64'h0, 64'h5555_5555_5555_5555,
                                       64'haaaa_aaaa_aaaa_aaaa};
    logic [63:0] saved;
    logic [31:0] data;
    saved = curve_mirror[200];
    foreach (coord_patterns[index]) begin
      write_coordinate(4, 100, coord_patterns[index]);
      check_coordinate(4, 100, "coordinate pattern");
      write_curve(200, curve_patterns[index]);
      check_curve(200, "curve pattern");
    end

    // Low half alone
    write_register(REG_COORD_PTR, {16'h0, 4'd4, 1'b0, 11'd100});
    write_register(REG_COORD_LO, 32'h3ff_ffff);
    check_coordinate(4, 100, "COORD_LO write alone");
    write_register(REG_CURVE + 12'd400, 32'hffff_ffff);
    check_curve(200, "curve low-half write alone");

    // Latched high half
    read_register(REG_CURVE + 12'd400, data);
    read_register(REG_CURVE + 12'd11, data);
    if (data !== curve_mirror[200][63:32])
      fail($sformatf("curve high-half read returns %08h, not the latched half %08h", data, curve_mirror[200][63:32]));
    write_curve(200, saved);
  endtask

  task automatic pointer_behaviour();
    logic [31:0] data;
    logic [38:0] value;
    write_coordinate(2, 2047, 39'h12_3456_789a);
    write_register(REG_COORD_LO, {6'h0, coord_mirror[2 * WORDS][25:0]});
    write_register(REG_COORD_HI, {19'h0, coord_mirror[2 * WORDS][38:26]});
    check_register(REG_COORD_PTR, 32'h0000_2001, ST_ALL, "COORD_PTR after wrapping past 2047");
    check_coordinate(2, 2047, "word before the wrap");
    check_coordinate(2, 0, "word after the wrap");
    check_register(REG_COORD_PTR, 32'h0000_2001, ST_ALL, "COORD_PTR after a COORD_HI read");
    write_register(REG_COORD_PTR, 32'h0000_3009);
    read_register(REG_COORD_LO, data);
    check_register(REG_COORD_PTR, 32'h0000_3009, ST_ALL, "COORD_PTR after a COORD_LO read");
    read_register(REG_COORD_HI, data);
    value = {data[12:0], 26'h0};
    if (value[38:26] !== coord_mirror[3 * WORDS + 9][38:26])
      fail("COORD_HI read does not return the latched r");
    read_register(REG_COORD_LO, data);
    if (data[25:0] !== coord_mirror[3 * WORDS + 10][25:0])
      fail("COORD_HI read does not move the pointer to the next word");
  endtask

  // DR-9 accesses under refreshes
  task automatic access_under_refreshes();
    int          first;
    longint      idle_latency;
    longint      latency;
    logic [38:0] value;
    logic [31:0] data;
    read_register(REG_ID, data);
    idle_latency = ack_cycle - request_cycle;
    set_elements(256);
    first = results.size();
    start_stream(256, next_candidates());
    idle_cycles(300);
    for (int round = 0; round < 3; round++) begin
      write_register(REG_COORD_PTR, {16'h0, 4'd5, 1'b0, 11'(100 + round)});
      write_register(REG_COORD_LO, 32'(round * 32'h0123_4567) & 32'h3ff_ffff);
      write_register(REG_COORD_HI, 32'(round + 7));
      latency = ack_cycle - request_cycle;
      if (latency > idle_latency + 256 + 1 + 24)
        fail($sformatf("coordinate write under back-to-back refreshes takes %0d cycles", latency));
      coord_mirror[5 * WORDS + 100 + round] = {13'(round + 7), 26'(round * 32'h0123_4567)};
      write_register(REG_COORD_PTR, {16'h0, 4'd7, 1'b0, 11'(20 + round)});
      read_register(REG_COORD_LO, data);
      latency = ack_cycle - request_cycle;
      if (latency > idle_latency + 256 + 1 + 24)
        fail($sformatf("coordinate read under back-to-back refreshes takes %0d cycles", latency));
      if (data[25:0] !== coord_mirror[7 * WORDS + 20 + round][25:0])
        fail("coordinate read under back-to-back refreshes returns the wrong word");
      write_coordinate(6, 3 + round, coord_mirror[6 * WORDS + 3 + round]);
    end
    stop_stream();
    for (int index = first + 1; index < results.size(); index++)
      if (results[index].first_cycle > results[index - 1].last_cycle + 2)
        fail($sformatf("refresh from cycle %0d follows the previous one after a gap of %0d cycles",
                       results[index].first_cycle, results[index].first_cycle - results[index - 1].last_cycle - 1));
    note($sformatf("%0d refreshes of 256 elements with accesses between them", results.size() - first));
    for (int round = 0; round < 3; round++)
      check_coordinate(5, 100 + round, "coordinate written under refreshes");
    set_elements(32);
    refresh();
  endtask

  task automatic curve_read_during_update();
    logic [31:0] data;
    clock_for_loading();
    write_temperatures(3);
    clock_at_speed();
    write_register(REG_COMMAND, CMD_UPDATE);
    read_register(REG_CURVE + 12'd100, data);
    if (data !== curve_mirror[50][31:0])
      fail("curve read during an update returns the wrong half");
    wait_status_clear(ST_UPDATE_BUSY, "update with a curve read");
    bank_temp[1 - bank_select] = 3;
    bank_armed = 1'b1;
    refresh();
  endtask

  task automatic test_access();
    start_bench(1'b0);
    invalid_accesses();
    standard_setup(32, 32);
    measure_fill();
    register_map();
    every_bit();
    pointer_behaviour();
    set_elements(32);
    write_coefficients(0);
    access_under_refreshes();
    curve_read_during_update();
  endtask

  // ===========================================================================
  // resets: minimum lengths, a reset in every cycle of a transfer
  // ===========================================================================

  longint transfer_cycles = 70;

  task automatic first_access_after_compute_reset();
    logic [31:0] data;
    write_register(REG_BETA, 32'h1357);
    fork
      compute_reset(reset_min_ns());
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        host_raise(1'b1, REG_KX, 32'h2468);
        host_finish(data);
      end
    join
    check_register(REG_KX, 32'h2468, ST_ALL, "KX written in the first cycle after rst_n");
    check_register(REG_BETA, 32'h0, ST_ALL, "BETA after rst_n");
    check_register(REG_ELEMENTS, 32'd2048, ST_ALL, "ELEMENTS after rst_n");
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after rst_n");
  endtask

  task automatic first_access_after_config_reset();
    logic [31:0] data;
    write_register(REG_BETA, 32'h1111);
    fork
      config_reset(50.0);
      begin
        wait (cfg_rst_n === 1'b0);
        wait (cfg_rst_n === 1'b1);
        host_raise(1'b1, REG_KY, 32'h2222);
        host_finish(data);
      end
    join
    check_register(REG_KY, 32'h2222, ST_ALL, "KY written in the first cycle after cfg_rst_n");
    check_register(REG_BETA, 32'h1111, ST_ALL, "BETA after cfg_rst_n");
    check_register(REG_ELEMENTS, elements_value, ST_ALL, "ELEMENTS after cfg_rst_n");
  endtask

  // Pointer and staging invalidation
  task automatic check_invalidated(string what);
    logic [31:0] data;
    clear_flags();
    write_register(REG_COORD_HI, 32'h0155);
    check_register(REG_STATUS, ST_ERROR, ST_ERROR, {what, ": COORD_HI write with the old pointer"});
    clear_flags();
    read_register(REG_COORD_LO, data);
    if (data != 0)
      fail($sformatf("%s: COORD_LO read with an invalid pointer returns %08h", what, data));
    check_register(REG_STATUS, ST_ERROR, ST_ERROR, {what, ": COORD_LO read with the old pointer"});
    clear_flags();
    write_register(REG_COORD_PTR, {16'h0, 4'd0, 1'b0, 11'd60});
    write_register(REG_COORD_HI, 32'h0155);
    check_register(REG_STATUS, ST_ERROR, ST_ERROR, {what, ": COORD_HI write with the old staged half"});
    check_register(REG_COORD_PTR, 32'd60, ST_ALL, {what, ": COORD_PTR after a dropped write"});
    clear_flags();
    write_register(REG_CURVE + 12'd11, 32'hdead_beef);
    check_register(REG_STATUS, ST_ERROR, ST_ERROR, {what, ": curve high-half write with the old staged half"});
    check_curve(5, {what, ": curve word after a dropped write"});
    clear_flags();
  endtask

  // Reset inside a COORD_HI write
  task automatic reset_in_transfer(bit compute, bit keep_request, int offset, int word);
    logic [38:0] previous;
    logic [38:0] written;
    logic [38:0] value;
    logic [31:0] status;
    bit          acked;
    bit          asserted;
    longint      acked_at;
    longint      released;
    int          waited;
    string       what;
    what     = $sformatf("%s reset %0d cycles into a COORD_HI write%s", compute ? "compute" : "configuration",
                         offset, keep_request ? "" : " that the host drops");
    previous   = coord_mirror[word];
    written  = {13'(offset * 97 + word), 26'(32'h2a5_a5a5 ^ (offset << 8))};
    asserted = 1'b0;
    acked    = 1'b0;
    acked_at = 0;
    released = 64'h7fff_ffff_ffff_ffff;
    waited   = 0;

    clock_for_loading();
    clear_flags();
    write_register(REG_COORD_PTR, {16'h0, 4'd0, 1'b0, 11'(word)});
    write_register(REG_COORD_LO, {6'h0, written[25:0]});
    clock_at_speed();
    host_raise(1'b1, REG_COORD_HI, {19'h0, written[38:26]});
    fork
      begin
        wait_cycle(request_cycle + offset);
        if (compute) begin
          mute_monitor();
          rst_n = 1'b0;
        end else begin
          cfg_rst_n = 1'b0;
          if (!keep_request)
            reg_req = 1'b0;
        end
        asserted = 1'b1;
        #(reset_min_ns() * 1ns);
        if (compute)
          compute_reset_release();
        else
          cfg_rst_n = 1'b1;
        released = cycle;
      end
      begin
        while (!acked && !(asserted && !keep_request)) begin
          @(negedge cfg_clk);
          waited++;
          if (waited == ACK_LIMIT) begin
            fail({what, ": no reg_ack"});
            finish_bench();
          end
          if (reg_ack === 1'b1 && reg_req === 1'b1) begin
            acked    = 1'b1;
            acked_at = cycle;
            reg_req  = 1'b0;
          end
        end
      end
    join
    host_release();

    // An acknowledge before the release belongs to the original request, a later one to the replay.
    clock_for_loading();
    read_status(status);
    read_coordinate(0, word, value);
    if (acked && acked_at < released) begin
      if (value !== written || status[5])
        fail($sformatf("%s, acknowledged before the release: word %010h, STATUS %08h", what, value, status));
    end else if (keep_request) begin
      if (!status[5] || (value !== written && value !== previous))
        fail($sformatf("%s: the replay is not dropped (word %010h, STATUS %08h)", what, value, status));
    end else if ((value !== written && value !== previous) || (status[5] && value !== previous)) begin
      fail($sformatf("%s: word %010h, STATUS %08h", what, value, status));
    end
    coord_mirror[word] = value;
    check_coordinate(0, word + 1, {what, ": next word"});
    clock_at_speed();
  endtask

  task automatic sweep_resets(bit compute, bit keep_request);
    for (int offset = 0; offset <= transfer_cycles + 4; offset++)
      reset_in_transfer(compute, keep_request, offset, 40 + 2 * (offset % 4));
    check_coordinate(0, 0, "word 0 after the sweep");
  endtask

  // DR-5 idle port through a reset
  task automatic idle_port_reset(int kind);
    logic [31:0] status;
    clear_flags();
    write_coordinate(0, 50, 39'h01_2345_6789 + kind);
    read_status(status);
    case (kind)
      0: compute_reset(reset_min_ns());
      1: config_reset(50.0);
      default: both_resets(reset_min_ns());
    endcase
    idle_cycles(200);
    check_register(REG_STATUS, 32'h0, ST_ERROR, "STATUS after a reset of an idle port");
    check_coordinate(0, 50, "word after a reset of an idle port");
    check_coordinate(0, 0, "word 0 after a reset of an idle port");
  endtask

  // Each reset alone in mid-traffic
  task automatic compute_reset_in_traffic();
    int          coef;
    int          temp;
    logic [31:0] data;
    coef = shadow_coef;
    temp = active_temp();
    clock_for_loading();
    write_temperatures(3);
    clock_at_speed();
    start_stream(elements_value, next_candidates() | config_bit(coef, 3));
    idle_cycles(100);
    write_register(REG_COMMAND, CMD_UPDATE);
    idle_cycles(40);
    stream_run = 1'b0;
    fork
      compute_reset(reset_min_ns());
      begin
        wait (rst_n === 1'b0);
        idle_cycles(10);
        host_raise(1'b1, REG_BETA, 32'h0abc);
        host_finish(data);
        if (ack_cycle < release_cycle)
          fail("a write raised during rst_n is acknowledged before the reset ends");
      end
    join
    stream_on = 1'b0;
    check_register(REG_BETA, 32'h0abc, ST_ALL, "write waiting through rst_n");
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after rst_n in mid-traffic");
    set_elements(32);
    refresh();
    if (matched_config(results[results.size() - 1]) != config_id(coef, temp))
      fail("the dropped update changed the active bank");
    update(3);
    refresh();
  endtask

  task automatic config_reset_in_traffic();
    int          first;
    int          coef;
    int          temp;
    logic [31:0] data;
    coef  = shadow_coef;
    temp  = active_temp();
    first = results.size();
    clock_for_loading();
    write_temperatures(4);
    clock_at_speed();
    start_stream(elements_value, config_bit(coef, temp) | config_bit(coef, 4));
    idle_cycles(100);
    write_register(REG_COMMAND, CMD_UPDATE);
    fork
      config_reset(reset_min_ns());
      begin
        host_raise(1'b0, REG_ID, 32'h0);
        host_finish(data);
        if (data !== ID_VALUE)
          fail("ID read across cfg_rst_n returns the wrong value");
      end
    join
    wait_status_clear(ST_UPDATE_BUSY, "update across cfg_rst_n");
    idle_cycles(4 * elements_value);
    stop_stream();
    check_forward(first, '{coef}, '{temp, 4}, "cfg_rst_n in mid-traffic");
    if (!results[results.size() - 1].matched[config_id(coef, 4)])
      fail("the update across cfg_rst_n never takes effect");
    bank_temp[1 - bank_select] = 4;
    bank_select = 1 - bank_select;
    refresh();
  endtask

  // cfg_rst_n while a COORD_HI write waits behind a full sweep, with the request dropped
  task automatic config_reset_behind_sweep();
    logic [38:0] written;
    logic [38:0] value;
    logic [31:0] status;
    written = 39'h15_0f0f_0f0f;
    clear_flags();
    set_elements(WORDS);
    write_register(REG_COORD_PTR, {16'h0, 4'd0, 1'b0, 11'd52});
    write_register(REG_COORD_LO, {6'h0, written[25:0]});
    expect_refresh(WORDS, next_candidates());
    trigger();
    idle_cycles(fill_cycles + 20);
    host_raise(1'b1, REG_COORD_HI, {19'h0, written[38:26]});
    idle_cycles(200);
    if (reg_ack)
      fail("a coordinate write is acknowledged in the middle of a sweep");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #(reset_min_ns() * 1ns);
    cfg_rst_n = 1'b1;
    host_release();
    wait_outputs_idle(16);
    read_status(status);
    read_coordinate(0, 52, value);
    if ((value !== written && value !== coord_mirror[52]) || (status[5] && value !== coord_mirror[52]))
      fail($sformatf("cfg_rst_n behind a sweep: word %010h, STATUS %08h", value, status));
    coord_mirror[52] = value;
    check_coordinate(0, 53, "word after the write behind a sweep");
    set_elements(32);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    start_bench(1'b1);
    standard_setup(32, 32);
    update(1);
    refresh();
    update(2);
    refresh();

    // Minimum lengths, each reset alone, then together
    first_access_after_compute_reset();
    check_invalidated("after rst_n");
    set_elements(32);
    refresh();
    if (matched_config(results[results.size() - 1]) != config_id(0, 1))
      fail("rst_n does not return the tiles to bank 0");
    first_access_after_config_reset();
    check_invalidated("after cfg_rst_n");
    refresh();
    both_resets(reset_min_ns());
    check_register(REG_ID, ID_VALUE, ST_ALL, "ID after both resets");
    check_invalidated("after both resets");
    set_elements(32);
    refresh();

    // A reset in every cycle of a transfer
    clock_for_loading();
    for (int word = 40; word < 56; word++)
      write_coordinate(0, word, coord_case[word + 100]);
    clock_at_speed();
    read_register(REG_ID, data);
    transfer_cycles = ack_cycle - request_cycle;
    note($sformatf("a register read takes %0d cycles from request to acknowledge", transfer_cycles));
    sweep_resets(1'b1, 1'b1);
    sweep_resets(1'b0, 1'b1);
    sweep_resets(1'b0, 1'b0);

    // Idle port, odd number of accesses
    for (int kind = 0; kind < 3; kind++)
      idle_port_reset(kind);

    // Mid-traffic
    set_elements(32);
    refresh();
    config_reset_behind_sweep();
    compute_reset_in_traffic();
    config_reset_in_traffic();
  endtask

  // ===========================================================================
  // sweeps: SWEEPS count, held triggers, writes, resets, reads against a start
  // ===========================================================================

  task automatic check_sweeps(string what);
    check_register(REG_SWEEPS, sweeps_seen(), ST_ALL, what);
  endtask

  // One sweep, one held and two overruns
  task automatic held_and_overruns();
    int first;
    int count;
    first = started;
    count = results.size();
    clear_flags();
    expect_refresh(elements_value, next_candidates());
    expect_refresh(elements_value, next_candidates());
    repeat (4)
      trigger();
    wait_results(count + 2, 2 * elements_value + 400);
    idle_cycles(40);
    if (started - first != 2)
      fail($sformatf("four triggers within one sweep start %0d refreshes, expected 2", started - first));
    check_register(REG_STATUS, 32'h0200, ST_ALL, "STATUS after a held trigger and two overruns");
    check_sweeps("SWEEPS after a held trigger and two overruns");
    clear_flags();
    check_sweeps("SWEEPS after CLEAR");
  endtask

  task automatic writes_to_sweeps();
    write_register(REG_SWEEPS, 32'h0);
    check_sweeps("SWEEPS after a write of zero");
    write_register(REG_SWEEPS, 32'hffff_ffff);
    check_sweeps("SWEEPS after a write of ones");
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after writes to SWEEPS");
    check_register(REG_ELEMENTS, elements_value, ST_ALL, "ELEMENTS after writes to SWEEPS");
  endtask

  // Probe refresh recorder, for refreshes of a length that the test does not
  // know. While clk follows cfg_clk, Verilator can wake a negedge process
  // twice in one time step, so each cycle is counted once.
  bit     probe_on    = 1'b0;
  longint probe_first = 0;
  longint probe_last  = -1;
  int     probe_codes = 0;

  always @(negedge clk)
    if (probe_on && drive_valid[0] && cycle != probe_last) begin
      if (probe_codes == 0)
        probe_first = cycle;
      probe_last = cycle;
      probe_codes++;
    end

  // One access raised from a fixed clock phase, and a trigger at an offset to it
  task automatic access_against_start(bit read, int offset, output logic [31:0] data,
                                      output longint start_code, output int codes, output longint latency);
    longint base;
    write_register(REG_ELEMENTS, 32'd8);
    idle_cycles(4);
    probe_codes = 0;
    probe_on    = 1'b1;
    @(negedge cfg_clk);
    base = cycle;
    fork
      begin
        wait_cycle(base + 10);
        if (read)
          host_raise(1'b0, REG_SWEEPS, 32'h0);
        else
          host_raise(1'b1, REG_ELEMENTS, 32'd9);
        host_finish(data);
      end
      begin
        wait_cycle(base + 1 + offset);
        trigger();
      end
    join
    idle_cycles(40);
    probe_on   = 1'b0;
    start_code = probe_first - request_cycle;
    codes      = probe_codes;
    latency    = ack_cycle - request_cycle;
    unmonitored_sweeps++;
  endtask

  // A write of ELEMENTS performed in the cycle of a sweep start takes effect
  // one sweep later. Each offset runs once with that write and once with a
  // SWEEPS read from the same clock phase, so the one offset at which both
  // give the old value is the one at which the read is performed in the cycle
  // of the sweep start. clk follows cfg_clk here, which fixes the phase of
  // the crossing and so the cycle of each access.
  task automatic read_against_start();
    localparam int OFFSETS = 24;
    logic [31:0] data;
    logic [31:0] previous;
    longint      start_write[OFFSETS];
    longint      start_read[OFFSETS];
    longint      latency_write;
    longint      latency_read;
    longint      latency_first;
    int          codes;
    int          codes_read;
    bit          elements_new[OFFSETS];
    bit          count_new[OFFSETS];
    int          hit;
    int          hits;
    clock_for_loading();
    mute_monitor();
    latency_first = -1;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      access_against_start(1'b0, offset, data, start_write[offset], codes, latency_write);
      if (codes != 8 && codes != 9)
        fail($sformatf("ELEMENTS write at trigger offset %0d: refresh of %0d elements", offset, codes));
      elements_new[offset] = (codes == 9);
      previous = sweeps_seen();
      access_against_start(1'b1, offset, data, start_read[offset], codes_read, latency_read);
      if (data !== previous && data !== previous + 32'd1)
        fail($sformatf("SWEEPS read at trigger offset %0d returns %08h, expected %08h or %08h",
                       offset, data, previous, previous + 32'd1));
      count_new[offset] = (data == previous + 32'd1);
      if (start_read[offset] != start_write[offset] || codes_read != 8)
        fail($sformatf("trigger offset %0d: first code %0d and %0d cycles after the two requests, %0d codes",
                       offset, start_write[offset], start_read[offset], codes_read));
      if (latency_first < 0)
        latency_first = latency_write;
      if (latency_write != latency_first || latency_read != latency_first)
        fail($sformatf("trigger offset %0d: access latencies %0d and %0d cycles, %0d in the first probe",
                       offset, latency_write, latency_read, latency_first));
      if (offset > 0 && start_read[offset] != start_read[offset - 1] + 1)
        fail($sformatf("trigger offset %0d moves the sweep start by %0d cycles", offset,
                       start_read[offset] - start_read[offset - 1]));
    end

    // New count before the hit, new ELEMENTS after it
    hit  = -1;
    hits = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      if (!elements_new[offset] && !count_new[offset]) begin
        hit = offset;
        hits++;
      end
    end
    if (hits != 1 || hit == 0 || hit == OFFSETS - 1) begin
      fail($sformatf("%0d trigger offsets give the old value to both the ELEMENTS write and the SWEEPS read, %s",
                     hits, "exactly one inside the range expected"));
    end else begin
      for (int offset = 0; offset < OFFSETS; offset++)
        if (count_new[offset] != (offset < hit) || elements_new[offset] != (offset > hit))
          fail($sformatf("trigger offset %0d: ELEMENTS %s, SWEEPS %s, around the start cycle at offset %0d", offset,
                         elements_new[offset] ? "new" : "old", count_new[offset] ? "new" : "old", hit));
      note($sformatf("SWEEPS read performed in the cycle of the sweep start at trigger offset %0d %s", hit,
                     "returns the count before it"));
    end
    clock_at_speed();
    set_elements(16);
    monitor_on = 1'b1;
    check_sweeps("SWEEPS after the reads against a sweep start");
  endtask

  // SWEEPS read with rst_n asserted in one cycle of the transfer
  task automatic compute_reset_in_read(int offset);
    logic [31:0] previous;
    logic [31:0] data;
    set_elements(16);
    refresh();
    previous = sweeps_seen();
    host_raise(1'b0, REG_SWEEPS, 32'h0);
    fork
      begin
        wait_cycle(request_cycle + offset);
        mute_monitor();
        rst_n = 1'b0;
        #(reset_min_ns() * 1ns);
        compute_reset_release();
      end
      host_finish(data);
    join
    if (ack_cycle < release_cycle && data !== previous)
      fail($sformatf("rst_n %0d cycles into a SWEEPS read, acknowledged before the release: %08h, expected %08h",
                     offset, data, previous));
    if (ack_cycle >= release_cycle && data !== 32'h0)
      fail($sformatf("rst_n %0d cycles into a SWEEPS read, acknowledged after the release: %08h, expected 0",
                     offset, data));
  endtask

  task automatic compute_reset_mid_count();
    logic [31:0] data;
    int          first;
    int          acked_before;
    longint      read_cycles;

    // Read raised during rst_n in mid-count
    set_elements(16);
    first = started;
    start_stream(16, next_candidates());
    idle_cycles(200);
    stream_run = 1'b0;
    fork
      compute_reset(reset_min_ns());
      begin
        wait (rst_n === 1'b0);
        idle_cycles(10);
        host_raise(1'b0, REG_SWEEPS, 32'h0);
        host_finish(data);
        if (ack_cycle < release_cycle)
          fail("a SWEEPS read raised during rst_n is acknowledged before the reset ends");
        if (data !== 32'h0)
          fail($sformatf("SWEEPS read raised during rst_n returns %08h after %0d refreshes, expected 0",
                         data, started - first));
      end
    join
    stream_on = 1'b0;
    check_sweeps("SWEEPS after rst_n in mid-count");

    // Read in the first cycle after rst_n
    set_elements(16);
    refresh();
    refresh();
    check_sweeps("SWEEPS before rst_n");
    fork
      compute_reset(reset_min_ns());
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        host_raise(1'b0, REG_SWEEPS, 32'h0);
        host_finish(data);
        if (data !== 32'h0)
          fail($sformatf("SWEEPS read in the first cycle after rst_n returns %08h, expected 0", data));
      end
    join
    set_elements(16);
    refresh();
    check_sweeps("SWEEPS after one refresh that follows rst_n");

    // rst_n in each cycle of a read
    read_register(REG_ID, data);
    read_cycles  = ack_cycle - request_cycle;
    acked_before = 0;
    for (int offset = 0; offset <= read_cycles + 4; offset++) begin
      compute_reset_in_read(offset);
      acked_before += (ack_cycle < release_cycle);
    end
    note($sformatf("rst_n in each of %0d cycles of a SWEEPS read: %0d acknowledged before the release",
                   read_cycles + 5, acked_before));
    if (acked_before == 0 || acked_before == read_cycles + 5)
      fail("rst_n in each cycle of a SWEEPS read never reaches both outcomes");
  endtask

  task automatic config_reset_mid_count();
    logic [31:0] data;
    logic [31:0] low;

    // Read across cfg_rst_n in mid-count
    set_elements(16);
    low = sweeps_seen();
    start_stream(16, next_candidates());
    idle_cycles(150);
    fork
      config_reset(reset_min_ns());
      begin
        host_raise(1'b0, REG_SWEEPS, 32'h0);
        host_finish(data);
      end
    join
    idle_cycles(100);
    stop_stream();
    if (data < low || data > sweeps_seen())
      fail($sformatf("SWEEPS read across cfg_rst_n returns %08h, outside %08h to %08h", data, low, sweeps_seen()));
    check_sweeps("SWEEPS after cfg_rst_n in mid-count");

    // Read in the first cycle after cfg_rst_n
    fork
      config_reset(reset_min_ns());
      begin
        wait (cfg_rst_n === 1'b0);
        wait (cfg_rst_n === 1'b1);
        host_raise(1'b0, REG_SWEEPS, 32'h0);
        host_finish(data);
        if (data !== sweeps_seen())
          fail($sformatf("SWEEPS read in the first cycle after cfg_rst_n returns %08h, expected %08h",
                         data, sweeps_seen()));
      end
    join
    check_sweeps("SWEEPS after cfg_rst_n");
  endtask

  task automatic test_sweeps();
    start_bench(1'b0);
    check_register(REG_SWEEPS, 32'h0, ST_ALL, "SWEEPS after both resets");
    writes_to_sweeps();
    standard_setup(16, 16);
    check_register(REG_SWEEPS, 32'h1, ST_ALL, "SWEEPS after one refresh");
    update(0);
    for (int count = 2; count <= 4; count++) begin
      refresh();
      check_register(REG_SWEEPS, 32'(count), ST_ALL, "SWEEPS after single refreshes");
    end
    held_and_overruns();
    check_register(REG_SWEEPS, 32'h6, ST_ALL, "SWEEPS after six sweep starts from eight triggers");
    writes_to_sweeps();
    read_against_start();
    config_reset_mid_count();
    compute_reset_mid_count();
    check_register(REG_ID, ID_VALUE, ST_ALL, "ID");
  endtask

  // ===========================================================================
  // sweep_wrap: SWEEPS through 0xFFFF to 0 with one-element refreshes
  // ===========================================================================

  // Triggers every second cycle, which is the fastest that refresh_trigger allows
  task automatic one_element_sweeps(int count);
    for (int index = 0; index < count; index++)
      trigger();
    idle_cycles(4);
    wait_outputs_idle(32);
  endtask

  task automatic test_sweep_wrap();
    int first;
    start_bench(1'b0);
    clock_for_loading();
    load_curves(6'b000001);
    load_coordinates(1);
    clock_at_speed();
    set_elements(1);
    update(0);
    commit(0);
    refresh();
    first = started;
    stream_refresh.elements   = 1;
    stream_refresh.candidates = next_candidates();
    stream_on = 1'b1;
    one_element_sweeps(65534);
    check_register(REG_SWEEPS, 32'h0000_ffff, ST_ALL, "SWEEPS after 65,535 sweep starts");
    one_element_sweeps(1);
    check_register(REG_SWEEPS, 32'h0, ST_ALL, "SWEEPS after 65,536 sweep starts");
    one_element_sweeps(1);
    stream_on = 1'b0;
    check_register(REG_SWEEPS, 32'h1, ST_ALL, "SWEEPS after 65,537 sweep starts");
    if (started - first != 65536)
      fail($sformatf("%0d refreshes from 65,536 triggers", started - first));
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the one-element sweeps");
  endtask

  // ===========================================================================
  // Element arithmetic for directed cases
  // ===========================================================================

  localparam int FRACTION_BITS = 12 - $clog2(SEGMENTS);

  function automatic int cosine_entry(int index);
    return $rtoi($floor(2048.0 * $cos(3.14159265358979323846 / 2.0 * real'(index) / 64.0) + 0.5));
  endfunction

  function automatic int element_depth(logic [15:0] beta, logic [15:0] kx, logic [15:0] ky, logic [38:0] coordinate);
    longint sum;
    int     phase;
    int     part;
    int     angle;
    int     index;
    int     step;
    int     cosine;
    bit     negative;
    sum = longint'($signed(beta)) * longint'(coordinate[38:26]) - longint'($signed(kx)) * longint'($signed(coordinate[12:0]))
        - longint'($signed(ky)) * longint'($signed(coordinate[25:13]));
    sum      = sum & 64'hf_ffff;
    phase    = int'(((sum + 8) >> 4) & 64'hffff);
    part     = phase & 16'h3fff;
    angle    = (phase[14] == 1'b0) ? part : 16384 - part;
    negative = phase[15] != phase[14];
    index    = angle >> 8;
    step     = cosine_entry((index < 64) ? index + 1 : 64) - cosine_entry(index);
    cosine   = cosine_entry(index) + ((step * (angle & 255) + 128) >>> 8);
    if (negative)
      return 2048 - cosine;
    return (2048 + cosine > 4095) ? 4095 : 2048 + cosine;
  endfunction

  function automatic int curve_target(int depth, int base, int slope);
    int target;
    target = base + ((slope * (depth % (1 << FRACTION_BITS)) + (1 << (FRACTION_BITS - 1))) >>> FRACTION_BITS);
    return (target < 0) ? 0 : (target > 4095) ? 4095 : target;
  endfunction

  function automatic int first_code(int target);
    return ((target + 32) / 64 > SATURATED) ? SATURATED : (target + 32) / 64;
  endfunction

  // ===========================================================================
  // segments: segment and fraction of the depth at the design's SEGMENTS
  // ===========================================================================

  // Word 0 of each tile and the depth that it gives under the beam below
  localparam logic [15:0] SELECT_BETA = 16'd128;
  localparam logic [15:0] SELECT_KX   = 16'hffff;
  localparam logic [15:0] SELECT_KY   = 16'd0;
  localparam int SELECT_X[TILES]     = '{96, 8, -24, -40, 56, -24, 40, 40, 56, -56, -40, -64};
  localparam int SELECT_R[TILES]     = '{3835, 3610, 2952, 2048, 1822, 1692, 1488, 1344, 1107, 927, 574, 0};
  localparam int SELECT_DEPTH[TILES] = '{40, 140, 739, 2048, 2400, 2600, 2900, 3100, 3400, 3600, 3900, 4095};

  int select_base[32];
  int select_slope[32];

  function automatic logic [38:0] select_coordinate(int tile);
    return {13'(SELECT_R[tile]), 13'd0, 13'(SELECT_X[tile])};
  endfunction

  function automatic logic [31:0] select_record(int segment);
    return {7'd0, 13'(select_slope[segment]), 12'(select_base[segment])};
  endfunction

  // Temperature points 0 and 1 alike, so that any weight gives these records
  task automatic load_select_curves();
    for (int point = 0; point < 2; point++)
      for (int pair = 0; pair < SEGMENTS / 2; pair++)
        write_curve(16 * point + pair, {select_record(2 * pair + 1), select_record(2 * pair)});
  endtask

  task automatic select_update();
    write_register(REG_COMMAND, CMD_UPDATE);
    wait_status_clear(ST_UPDATE_BUSY, "update of the directed curves");
  endtask

  task automatic unchecked_refresh();
    trigger();
    idle_cycles(40);
  endtask

  // One refresh of one element, each tile's code against the arithmetic
  task automatic select_refresh(string what);
    longint deadline;
    int     depth;
    int     segment;
    int     target;
    int     want;
    trigger();
    deadline = cycle + 100;
    while (drive_valid !== 12'hfff && cycle < deadline)
      @(negedge clk);
    if (drive_valid !== 12'hfff) begin
      fail($sformatf("%s: no drive codes within 100 cycles of the trigger", what));
      return;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      depth = element_depth(SELECT_BETA, SELECT_KX, SELECT_KY, select_coordinate(tile));
      if (depth != SELECT_DEPTH[tile])
        fail($sformatf("testbench: tile %0d word 0 gives depth %0d, not %0d", tile, depth, SELECT_DEPTH[tile]));
      segment = depth >> FRACTION_BITS;
      target  = curve_target(depth, select_base[segment], select_slope[segment]);
      want    = first_code(target);
      if (drive_code[6*tile +: 6] !== 6'(want))
        fail($sformatf("%s: tile %0d at depth %0d gives code %0d, expected %0d from segment %0d, target %0d",
                       what, tile, depth, drive_code[6*tile +: 6], want, segment, target));
      if (tile == 0)
        note($sformatf("%s: depth %0d, segment %0d, target %0d, code %0d expected, %0d seen", what, depth,
                       segment, target, want, drive_code[5:0]));
    end
    idle_cycles(8);
  endtask

  task automatic test_segments();
    start_bench(1'b0);
    mute_monitor();
    clock_for_loading();
    for (int tile = 0; tile < TILES; tile++) begin
      write_coordinate(tile, 0, select_coordinate(tile));
      write_register(REG_TEMP0 + 12'(tile), 32'h0);
    end
    set_elements(1);

    // Base 1000 and slope 2000 in both banks
    for (int segment = 0; segment < 32; segment++) begin
      select_base[segment]  = 1000;
      select_slope[segment] = 2000;
    end
    load_select_curves();
    select_update();
    unchecked_refresh();
    select_update();
    unchecked_refresh();
    write_register(REG_BETA, {16'h0, SELECT_BETA});
    write_register(REG_KX, {16'h0, SELECT_KX});
    write_register(REG_KY, {16'h0, SELECT_KY});
    write_register(REG_COMMAND, CMD_COMMIT);
    wait_status_clear(ST_COMMIT_BUSY, "directed beam");
    select_refresh("base 1000, slope 2000");

    // A base of its own in every segment, slope 0
    for (int segment = 0; segment < 32; segment++) begin
      select_base[segment]  = 64 * segment + 40;
      select_slope[segment] = 0;
    end
    load_select_curves();
    select_update();
    select_refresh("a base for each segment");
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the directed refreshes");
  endtask

  // ===========================================================================
  // armed: exchanges, updates and commits under sweep starts a few cycles apart
  // ===========================================================================

  // Cycle figures of the sequencing rules, from the sweep start or from the
  // cycle in which a COEF or SWAP is sent
  localparam int START_TO_CODE     = 12;
  localparam int START_TO_CLEAR    = 10;
  localparam int START_TO_EXCHANGE = 10;
  localparam int SENT_TO_START     = 30;
  localparam int PAIRS             = 6 * SEGMENTS;
  localparam int HELD_SWAP         = 8 + 2 * PAIRS;
  localparam int IDLE_SWAP         = 6 + 2 * PAIRS;

  int          burst_coef       = 0;
  int          burst_temps[3]   = '{0, 1, 2};
  int          burst_active     = 0;
  longint      burst_rises[$];
  bit          burst_running    = 1'b0;
  longint      status_from[$];
  longint      status_to[$];
  logic [31:0] status_value[$];

  function automatic bit first_codes_differ(int first, int second);
    for (int tile = 0; tile < TILES; tile++)
      if (expect_code[(first * TILES + tile) * expect_words] != expect_code[(second * TILES + tile) * expect_words])
        return 1'b1;
    return 1'b0;
  endfunction

  // Three temperature sets whose first codes differ pairwise, so that a
  // one-element refresh tells them apart
  task automatic choose_burst_sets();
    for (int first = 0; first < TEMP_SETS; first++)
      for (int second = first + 1; second < TEMP_SETS; second++)
        for (int third = second + 1; third < TEMP_SETS; third++)
          if (first_codes_differ(config_id(burst_coef, first), config_id(burst_coef, second)) &&
              first_codes_differ(config_id(burst_coef, first), config_id(burst_coef, third)) &&
              first_codes_differ(config_id(burst_coef, second), config_id(burst_coef, third))) begin
            burst_temps = '{first, second, third};
            return;
          end
    fail("testbench: no three temperature sets give different first codes");
  endtask

  // Triggers of one cycle, spacing cycles apart, starting at a negedge. Each
  // rise is recorded as the cycle in which its sweep start can be decided.
  task automatic trigger_burst(int spacing, int count);
    longint first;
    first         = cycle;
    burst_running = 1'b1;
    burst_rises.delete();
    for (int index = 0; index < count; index++) begin
      wait_cycle(first + longint'(spacing) * index);
      refresh_trigger = 1'b1;
      burst_rises.push_back(cycle + 2);
      wait_cycle(cycle + 1);
      refresh_trigger = 1'b0;
    end
    burst_running = 1'b0;
  endtask

  // Sweep starts that the sequencing rules give for one-element refreshes
  // and one COEF or SWAP waiting from cycle waiting_from. Returns the cycle
  // in which that message is sent, or -1.
  function automatic longint plan_starts(longint waiting_from, output longint starts[$], output int overruns);
    longint sent;
    longint last_start;
    bit     held;
    bit     blocked;
    bit     rise;
    bit     start;
    bit     waiting;
    int     next;
    sent       = -1;
    last_start = -1000;
    held       = 1'b0;
    blocked    = 1'b0;
    next       = 0;
    overruns   = 0;
    starts.delete();
    for (longint now = burst_rises[0]; now <= burst_rises[burst_rises.size() - 1] + 2 * SENT_TO_START; now++) begin
      rise = next < burst_rises.size() && burst_rises[next] == now;
      if (rise)
        next++;
      waiting = sent < 0 && now >= waiting_from;
      start   = (held || rise) && !blocked && !(sent >= 0 && now > sent && now < sent + SENT_TO_START);
      if (held && rise && !start)
        overruns++;
      held = held ? (!start || rise) : (rise && !start);
      if (start) begin
        starts.push_back(now);
        blocked    = waiting;
        last_start = now;
      end else if (waiting && now >= last_start + START_TO_CLEAR) begin
        sent    = now;
        blocked = 1'b0;
      end
    end
    return sent;
  endfunction

  function automatic bit starts_seen(int first, longint planned[$]);
    if (results.size() - first != planned.size())
      return 1'b0;
    foreach (planned[index])
      if (results[first + index].first_cycle - START_TO_CODE != planned[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_starts(int first, longint planned[$], string what);
    int seen;
    seen = results.size() - first;
    for (int index = 0; index < seen && index < planned.size(); index++) begin
      if (results[first + index].first_cycle - START_TO_CODE != planned[index]) begin
        fail($sformatf("%s: sweep start %0d in cycle %0d, expected %0d", what, index,
                       results[first + index].first_cycle - START_TO_CODE, planned[index]));
        return;
      end
    end
    fail($sformatf("%s: %0d sweep starts, expected %0d", what, seen, planned.size()));
  endfunction

  // Refreshes before the message on the old configuration, the rest on the new one
  function automatic void check_burst_configs(int first, longint sent, int old_config, int new_config, string what);
    int want;
    for (int index = first; index < results.size(); index++) begin
      want = (sent < 0 || results[index].first_cycle - START_TO_CODE < sent) ? old_config : new_config;
      if (!results[index].matched[want])
        fail($sformatf("%s: refresh from cycle %0d is not on configuration %0d", what, results[index].first_cycle, want));
    end
  endfunction

  task automatic read_status_during_burst();
    logic [31:0] status;
    status_from.delete();
    status_to.delete();
    status_value.delete();
    while (burst_running) begin
      read_status(status);
      status_from.push_back(request_cycle);
      status_to.push_back(ack_cycle);
      status_value.push_back(status);
    end
  endtask

  // A STATUS bit that is high in cycles [rises, falls), checked on every read
  // whose transfer is clear of a change by margin. One read inside
  // [low_from, low_to] must show it low.
  function automatic void check_status_bit(int position, longint rises[$], longint falls[$], int margin,
                                           longint low_from, longint low_to, string what);
    bit want;
    bit near;
    int low_reads;
    low_reads = 0;
    foreach (status_value[index]) begin
      near = 1'b0;
      want = 1'b0;
      foreach (rises[edge_index]) begin
        near |= status_from[index] - margin < rises[edge_index] && rises[edge_index] <= status_to[index] + margin;
        near |= status_from[index] - margin < falls[edge_index] && falls[edge_index] <= status_to[index] + margin;
        want |= rises[edge_index] <= status_from[index] && status_from[index] < falls[edge_index];
      end
      if (near)
        continue;
      if (status_value[index][position] !== want)
        fail($sformatf("%s: STATUS read from cycle %0d to %0d gives %08h, bit %0d expected %0d", what,
                       status_from[index], status_to[index], status_value[index], position, want));
      else if (!want && status_from[index] >= low_from && status_to[index] <= low_to)
        low_reads++;
    end
    if (low_reads == 0)
      fail($sformatf("%s: no STATUS read between cycles %0d and %0d shows bit %0d low", what, low_from, low_to, position));
  endfunction

  task automatic settle_burst();
    idle_cycles(4);
    wait_outputs_idle(64);
    stream_on = 1'b0;
  endtask

  task automatic check_overruns(int overruns, string what);
    check_register(REG_STATUS, {16'h0, 8'(overruns), 8'h0}, ST_ALL, {what, ": STATUS after the burst"});
    clear_flags();
  endtask

  task automatic start_monitored_burst(int first_config, int second_config);
    stream_refresh.elements   = 1;
    stream_refresh.candidates = (longint'(1) << first_config) | (longint'(1) << second_config);
    stream_on = 1'b1;
  endtask

  // An exchange armed and the next update waiting for it, from register loads
  task automatic arm_with_waiting_update(int armed_temp, int waiting_temp);
    clock_for_loading();
    write_temperatures(armed_temp);
    write_register(REG_COMMAND, CMD_UPDATE);
    wait_status_clear(ST_UPDATE_BUSY, "update before a burst");
    check_register(REG_STATUS, ST_ARMED, ST_ALL, "STATUS with an exchange armed");
    write_temperatures(waiting_temp);
    write_register(REG_COMMAND, CMD_UPDATE);
    check_register(REG_STATUS, ST_ARMED | ST_UPDATE_BUSY, ST_ALL, "STATUS with an update waiting for the exchange");
  endtask

  // Held update under a burst from idle. The first sweep start performs the
  // exchange, and the held update's SWAP then waits for a sweep start and
  // blocks the next one until its FENCE has returned.
  task automatic held_update_burst(int spacing, int length, bit reads);
    int     armed_temp;
    int     waiting_temp;
    int     first;
    int     overruns;
    longint start;
    longint sent;
    longint exchange;
    longint planned[$];
    string  what;
    what         = $sformatf("held update under triggers %0d cycles apart", spacing);
    armed_temp   = burst_temps[(burst_active + 1) % 3];
    waiting_temp = burst_temps[(burst_active + 2) % 3];
    arm_with_waiting_update(armed_temp, waiting_temp);
    clock_at_speed();
    idle_cycles(20);

    first = results.size();
    start_monitored_burst(config_id(burst_coef, armed_temp), config_id(burst_coef, waiting_temp));
    fork
      trigger_burst(spacing, (length + spacing - 1) / spacing);
      if (reads) begin
        idle_cycles(2);
        read_status_during_burst();
      end
    join
    settle_burst();
    start    = burst_rises[0];
    sent     = plan_starts(start + HELD_SWAP, planned, overruns);
    exchange = first_after(planned, sent);
    check_overruns(overruns, what);
    burst_active = (burst_active + 2) % 3;

    if (sent < 0 || exchange < 0) begin
      fail($sformatf("%s: the burst of %0d cycles is too short for the SWAP and its exchange", what, length));
      return;
    end
    note($sformatf("%s: first sweep start in cycle s = %0d, SWAP sent in s + %0d (s + %0d without other traffic), %s %0d",
                   what, start, sent - start, HELD_SWAP, "next sweep start in s +", exchange - start));
    if (results.size() <= first || results[first].first_cycle != start + START_TO_CODE)
      fail($sformatf("%s: the first sweep start is not decided in the cycle after its trigger", what));
    if (!starts_seen(first, planned))
      report_starts(first, planned, what);
    check_burst_configs(first, sent, config_id(burst_coef, armed_temp), config_id(burst_coef, waiting_temp), what);
    if (reads) begin
      check_status_bit(4, '{0, sent + 1}, '{start + START_TO_EXCHANGE, exchange + START_TO_EXCHANGE}, 0,
                       start + START_TO_EXCHANGE, sent, {what, ", ARMED"});
      check_status_bit(3, '{0}, '{sent + SENT_TO_START}, 2, sent + SENT_TO_START + 2,
                       burst_rises[burst_rises.size() - 1], {what, ", UPDATE_BUSY"});
    end
  endtask

  // The plan for each cycle in which a request may have been performed,
  // which is somewhere in its register transfer. Returns the matching cycle
  // or -1, with the plan of the last cycle tried.
  function automatic longint match_plan(int first, longint from, longint to, int delay,
                                        output longint sent, output longint planned[$], output int overruns);
    for (longint performed = from; performed <= to; performed++) begin
      sent = plan_starts(performed + delay, planned, overruns);
      if (starts_seen(first, planned))
        return performed;
    end
    return -1;
  endfunction

  function automatic longint first_after(longint planned[$], longint sent);
    foreach (planned[index])
      if (sent >= 0 && planned[index] > sent)
        return planned[index];
    return -1;
  endfunction

  // Update from idle, with its own exchange among the triggers
  task automatic idle_update_burst(int spacing);
    int     old_temp;
    int     new_temp;
    int     first;
    int     overruns;
    longint requested;
    longint acknowledged;
    longint performed;
    longint sent;
    longint exchange;
    longint planned[$];
    string  what;
    what     = $sformatf("update from idle under triggers %0d cycles apart", spacing);
    old_temp = burst_temps[burst_active];
    new_temp = burst_temps[(burst_active + 1) % 3];
    clock_for_loading();
    write_temperatures(new_temp);
    clock_at_speed();

    first = results.size();
    start_monitored_burst(config_id(burst_coef, old_temp), config_id(burst_coef, new_temp));
    fork
      trigger_burst(spacing, (IDLE_SWAP + 400) / spacing);
      begin
        idle_cycles(20);
        write_register(REG_COMMAND, CMD_UPDATE);
        requested    = request_cycle;
        acknowledged = ack_cycle;
        read_status_during_burst();
      end
    join
    settle_burst();
    performed = match_plan(first, requested, acknowledged, IDLE_SWAP, sent, planned, overruns);
    exchange  = first_after(planned, sent);
    check_overruns(overruns, what);
    burst_active = (burst_active + 1) % 3;

    if (performed < 0) begin
      report_starts(first, planned, {what, " (update performed at the acknowledge)"});
      return;
    end
    note($sformatf("%s: sweep starts as planned for the update performed in cycle %0d, SWAP sent in %0d, %s %0d",
                   what, performed, sent, "exchange in", exchange));
    check_burst_configs(first, sent, config_id(burst_coef, old_temp), config_id(burst_coef, new_temp), what);
    check_status_bit(4, '{sent + 1}, '{exchange + START_TO_EXCHANGE}, 0, exchange + START_TO_EXCHANGE,
                     burst_rises[burst_rises.size() - 1], {what, ", ARMED"});
    check_status_bit(3, '{0}, '{sent + SENT_TO_START}, 2, sent + SENT_TO_START + 2,
                     burst_rises[burst_rises.size() - 1], {what, ", UPDATE_BUSY"});
  endtask

  // Beam commit during a burst: the second refresh that starts after the
  // commit is accepted runs on the new beam
  task automatic commit_burst(int spacing);
    int     temp;
    int     old_coef;
    int     new_coef;
    int     first;
    int     overruns;
    int     later;
    longint requested;
    longint acknowledged;
    longint performed;
    longint sent;
    longint planned[$];
    string  what;
    what     = $sformatf("commit under triggers %0d cycles apart", spacing);
    temp     = burst_temps[burst_active];
    old_coef = burst_coef;
    new_coef = -1;
    for (int coef = 0; coef < residual_coef; coef++)
      if (new_coef < 0 && coef != old_coef && first_codes_differ(config_id(old_coef, temp), config_id(coef, temp)))
        new_coef = coef;
    if (new_coef < 0) begin
      fail("testbench: no coefficient set gives other first codes");
      return;
    end
    clock_for_loading();
    write_coefficients(new_coef);
    clock_at_speed();

    first = results.size();
    start_monitored_burst(config_id(old_coef, temp), config_id(new_coef, temp));
    fork
      trigger_burst(spacing, 300 / spacing);
      begin
        idle_cycles(20);
        write_register(REG_COMMAND, CMD_COMMIT);
        requested    = request_cycle;
        acknowledged = ack_cycle;
      end
    join
    settle_burst();
    performed = match_plan(first, requested, acknowledged + 1, 1, sent, planned, overruns);
    check_overruns(overruns, what);
    burst_coef = new_coef;

    if (performed < 0) begin
      report_starts(first, planned, {what, " (commit performed after the acknowledge)"});
      return;
    end
    note($sformatf("%s: sweep starts as planned for the commit performed in cycle %0d, COEF sent in %0d",
                   what, performed, sent));
    check_burst_configs(first, sent, config_id(old_coef, temp), config_id(new_coef, temp), what);
    later = 0;
    for (int index = first; index < results.size(); index++) begin
      if (results[index].first_cycle - START_TO_CODE > acknowledged) begin
        later++;
        if (later >= 2 && !results[index].matched[config_id(new_coef, temp)])
          fail($sformatf("%s: refresh %0d after the acknowledge still runs on the old beam", what, later));
      end
    end
  endtask

  // STATUS or SWEEPS read raised at a fixed clock phase, with a burst of
  // eight triggers that begins offset cycles later. clk follows cfg_clk, so
  // the read is performed in the same cycle at every offset.
  task automatic read_against_burst(logic [11:0] address, int offset, output logic [31:0] data, output longint start);
    longint base;
    @(negedge cfg_clk);
    base = cycle;
    fork
      begin
        wait_cycle(base + 16);
        host_raise(1'b0, address, 32'h0);
        host_finish(data);
      end
      begin
        wait_cycle(base + 1 + offset);
        trigger_burst(6, 8);
      end
    join
    start = burst_rises[0];
    idle_cycles(40);
  endtask

  // ARMED falls in cycle s + 10 after the sweep start decided in cycle s
  // that performs the exchange, however soon the next starts follow. A SWEEPS
  // read performed in the cycle of a sweep start returns the count before it,
  // which finds the trigger offset at which a read is performed in cycle s.
  task automatic armed_timing();
    localparam int OFFSETS = 32;
    logic [31:0] count_before;
    logic [31:0] data;
    longint      start;
    bit          old_count[OFFSETS];
    int          hit;
    int          armed_temp;
    int          waiting_temp;
    clock_for_loading();
    mute_monitor();

    // Offset of a read in cycle s
    hit = -1;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      read_register(REG_SWEEPS, count_before);
      read_against_burst(REG_SWEEPS, offset, data, start);
      old_count[offset] = data == count_before;
      if (hit < 0 && old_count[offset])
        hit = offset;
    end
    for (int offset = 0; offset < OFFSETS; offset++)
      if (old_count[offset] != (hit >= 0 && offset >= hit))
        fail($sformatf("SWEEPS read against a burst at trigger offset %0d returns the %s count", offset,
                       old_count[offset] ? "old" : "new"));
    if (hit < START_TO_EXCHANGE + 1) begin
      fail($sformatf("testbench: a read is performed in the cycle of a sweep start at trigger offset %0d", hit));
      return;
    end
    note($sformatf("a read raised at this phase is performed in cycle s of a burst from trigger offset %0d", hit));

    // ARMED in cycles s + 9 and s + 10
    for (int delay = START_TO_EXCHANGE - 1; delay <= START_TO_EXCHANGE; delay++) begin
      armed_temp   = burst_temps[(burst_active + 1) % 3];
      waiting_temp = burst_temps[(burst_active + 2) % 3];
      arm_with_waiting_update(armed_temp, waiting_temp);
      read_against_burst(REG_STATUS, hit - delay, data, start);
      if (data[4] != (delay < START_TO_EXCHANGE) || !data[3])
        fail($sformatf("STATUS read performed in cycle s + %0d of a burst with triggers 6 cycles apart: %08h",
                       delay, data));
      else
        note($sformatf("STATUS read performed in cycle s + %0d of a burst: %08h", delay, data));
      wait_status_clear(ST_UPDATE_BUSY, "update released by a burst");
      trigger();
      idle_cycles(40);
      burst_active = (burst_active + 2) % 3;
    end
    clear_flags();
    monitor_on = 1'b1;
  endtask

  task automatic test_armed();
    int count;
    start_bench(1'b0);
    choose_burst_sets();

    // One element a tile, first set of curves active
    clock_for_loading();
    load_curves(6'((1 << burst_temps[0]) | (1 << burst_temps[1]) | (1 << burst_temps[2])));
    load_coordinates(1);
    set_elements(1);
    write_coefficients(burst_coef);
    write_register(REG_COMMAND, CMD_COMMIT);
    wait_status_clear(ST_COMMIT_BUSY, "beam before the bursts");
    write_temperatures(burst_temps[0]);
    write_register(REG_COMMAND, CMD_UPDATE);
    wait_status_clear(ST_UPDATE_BUSY, "curves before the bursts");
    count = results.size();
    expect_refresh(1, config_bit(burst_coef, burst_temps[0]));
    trigger();
    wait_results(count + 1, 400);
    burst_active = 0;

    // Bursts
    held_update_burst(6, 2400, 1'b1);
    armed_timing();
    for (int spacing = 2; spacing <= 8; spacing++)
      held_update_burst(spacing, HELD_SWAP + 50 + 8 * spacing, 1'b0);
    idle_update_burst(5);
    commit_burst(7);
    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the bursts");
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_us = 5000.0;
      default:    watchdog_us = 3000.0;
    endcase
    expect_words = (test_name == "workload") ? WORDS : SMALL_WORDS;
    read_cases(test_name == "workload");
    note($sformatf("test %s, clk high %0d ps, low %0d ps", test_name, speed_high_ps, speed_low_ps));
    case (test_name)
      "smoke":      test_smoke();
      "workload":   test_workload();
      "races":      test_races();
      "banks":      test_banks();
      "startup":    test_startup();
      "access":     test_access();
      "resets":     test_resets();
      "sweeps":     test_sweeps();
      "sweep_wrap": test_sweep_wrap();
      "segments":   test_segments();
      "armed":      test_armed();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    idle_cycles(20);
    finish_bench();
  end

endmodule
