// =============================================================================
// scan_top_tb.sv
// Scan shift testbench of the top netlist
// =============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 10;
  localparam int DEPTH  = 1 << 16;

  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks shift at 10 ns in phase, chains 0 to 8 on clk and chain 9 on
  // cfg_clk.
  hpg_top dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .cfg_clk         (clock),
    .cfg_rst_n       (1'b1),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .refresh_trigger (1'b0),
    .drive_valid     (),
    .drive_code      (),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [CHAINS-1:0] pattern [DEPTH];
  string             pattern_file;
  string             out_file;
  int                cycles;
  int                out;

  // Each cycle presents the next bit while the clocks are low, samples the
  // outputs while the lockup latches are open, and then raises the clocks.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("out=%s", out_file)) begin
      $display("usage: +pattern=FILE +cycles=N +out=FILE");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    out = $fopen(out_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clock = 1'b0;
      scan_in = pattern[cycle];
      #2.5;
      $fdisplay(out, "%b", scan_out);
      #2.5;
      clock = 1'b1;
      #5.0;
    end
    $fclose(out);
    $finish;
  end

endmodule
