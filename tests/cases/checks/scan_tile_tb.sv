// =============================================================================
// scan_tile_tb.sv
// Scan shift testbench of the tile netlist
// =============================================================================

`timescale 1ns/1ps

module scan_tile_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH  = 1 << 16;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  hpg_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .elem_x         (13'd0),
    .elem_y         (13'd0),
    .elem_r         (13'd0),
    .elem_valid     (1'b0),
    .elem_first     (1'b0),
    .scan_en        (1'b1),
    .casc_in_valid  (1'b0),
    .casc_in_data   (72'd0),
    .scan_in        (scan_in),
    .casc_out_valid (),
    .casc_out_data  (),
    .scan_out       (scan_out),
    .drive_valid    (),
    .drive_code     ()
  );

  logic [CHAINS-1:0] pattern [DEPTH];
  string             pattern_file;
  string             out_file;
  int                cycles;
  int                out;

  // Each cycle presents the next bit while clk is low, samples the outputs
  // while the lockup latches are open, and then raises clk.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("out=%s", out_file)) begin
      $display("usage: +pattern=FILE +cycles=N +out=FILE");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    out = $fopen(out_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b0;
      scan_in = pattern[cycle];
      #2.5;
      $fdisplay(out, "%b", scan_out);
      #2.5;
      clk = 1'b1;
      #5.0;
    end
    $fclose(out);
    $finish;
  end

endmodule
