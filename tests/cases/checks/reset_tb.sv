// =============================================================================
// reset_tb.sv
// Four-state reset testbench of the top
// =============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam int TILES = 12;

  logic        clk             = 1'b0;
  logic        cfg_clk         = 1'b0;
  logic        rst_n           = 1'b0;
  logic        cfg_rst_n       = 1'b0;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
  logic        reg_req         = 1'b0;
  logic        reg_write       = 1'b0;
  logic [11:0] reg_addr        = '0;
  logic [31:0] reg_wdata       = '0;
  logic        refresh_trigger = 1'b0;
  logic [8:0]  scan_in         = '0;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] drive_valid;
  logic [71:0] drive_code;
  logic [8:0]  scan_out;

  hpg_top dut (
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

  always #0.4445 clk = ~clk;
  always #5.0    cfg_clk = ~cfg_clk;

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  bit checking = 1'b0;
  int samples  = 0;
  int unknowns = 0;
  int codes [TILES];

  task automatic miss(input string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("unknown %-20s at %0.3f ns", name, $realtime);
    end
  endtask

  task automatic check_outputs();
    samples++;
    if ($isunknown(reg_ack)) begin
      miss("reg_ack");
    end else if (!reg_ack && $isunknown(reg_rdata)) begin
      miss("reg_rdata");
    end
    for (int k = 0; k < TILES; k++) begin
      if ($isunknown(drive_valid[k])) begin
        miss($sformatf("drive_valid[%0d]", k));
      end else if (!drive_valid[k] && $isunknown(drive_code[6*k +: 6])) begin
        miss($sformatf("drive_code[%0d:%0d]", 6*k + 5, 6*k));
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
      for (int k = 0; k < TILES; k++) begin
        codes[k] += (drive_valid[k] === 1'b1);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    done = 1'b0;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    for (int cycle = 0; cycle < 50 && !done; cycle++) begin
      @(negedge cfg_clk);
      done = (reg_ack === 1'b1);
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    repeat (4) @(negedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  bit          done;
  int          failed = 0;

  initial begin
    // Both resets are asserted from time zero, while every register is still
    // unknown. Checks start once three cfg_clk edges have passed, by which
    // time both domains have taken the reset.
    #30.0;
    checking = 1'b1;

    // Release after more than 64 clk and 5 cfg_clk cycles
    #70.0;
    @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge clk);

    access(1'b0, 12'h000, 32'h0, read_data, done);
    if (!done || read_data !== 32'h4850_4702) begin
      $display("ID read gave %h, acknowledge %0d", read_data, done);
      failed++;
    end

    access(1'b1, 12'h003, 32'd4, read_data, done);
    if (!done) begin
      $display("ELEMENTS write was not acknowledged");
      failed++;
    end

    // Short refresh of four elements on every tile
    @(negedge clk);
    refresh_trigger = 1'b1;
    repeat (3) @(negedge clk);
    refresh_trigger = 1'b0;
    repeat (60) @(negedge clk);

    for (int k = 0; k < TILES; k++) begin
      if (codes[k] != 4) begin
        $display("tile %0d gave %0d drive codes, 4 expected", k, codes[k]);
        failed++;
      end
    end

    // One sweep start since the reset
    access(1'b0, 12'h007, 32'h0, read_data, done);
    if (!done || read_data !== 32'h0000_0001) begin
      $display("SWEEPS read gave %h, acknowledge %0d", read_data, done);
      failed++;
    end

    $display("checked %0d samples, %0d unknown", samples, unknowns);
    if (unknowns == 0 && failed == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
