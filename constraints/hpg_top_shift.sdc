# ==============================================================================
# hpg_top_shift.sdc
# Top level constraints, scan shift mode
# ==============================================================================

# Times in ps, capacitance in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Chains shift, and the reset synchronizers pass the reset straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM models have one view for every corner, so they take twice the
# derate of the library cells.
foreach sram {fakeram7_2048x39 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Every input, the clocks included, is taken as driven by a x4 buffer of the
# neighbouring block. The drive outputs feed serializer flops at the die edge
# next to their pins, while the register port and scan outputs travel to
# the host logic over a longer wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {drive_valid[*] drive_code[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# ------------------------------------------------------------------------------
# Compute clock interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config  [at_mean_arrival cfg_clk]

set_input_delay  {*}$compute -max 400 [get_ports refresh_trigger]
set_input_delay  {*}$compute -min 0   [get_ports refresh_trigger]

set_output_delay {*}$compute -max 445 [get_ports {drive_valid[*] drive_code[*]}]
set_output_delay {*}$compute -min 0   [get_ports {drive_valid[*] drive_code[*]}]

# ------------------------------------------------------------------------------
# Configuration clock interfaces
# ------------------------------------------------------------------------------

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$config -max 5000 $register_inputs
set_input_delay  {*}$config -min 0    $register_inputs
set_output_delay {*}$config -max 5000 $register_outputs
set_output_delay {*}$config -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 8 shift on clk and chain 9 on cfg_clk, each with 30% of the
# 10 ns shift period outside the block.
set compute_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$compute -max 3000 $compute_scan_in
set_input_delay  {*}$compute -min 0   $compute_scan_in
set_output_delay {*}$compute -max 3000 $compute_scan_out
set_output_delay {*}$compute -min 0   $compute_scan_out

set_input_delay  {*}$config -max 3000 [get_ports {scan_in[9]}]
set_input_delay  {*}$config -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$config -max 3000 [get_ports {scan_out[9]}]
set_output_delay {*}$config -min 0    [get_ports {scan_out[9]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# With test_mode high the reset synchronizers pass both resets straight to
# the synchronous reset logic of every flop, where they arrive as data at the
# 10 ns test clocks. The tester changes them only between shift and capture
# sequences, so their arrival is bounded to half the test period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The register port crosses by a level request and acknowledge, each through
# a two-flip-flop synchronizer, with address, data and read data held stable
# while the level is high. Every path between the clocks is bounded to 889 ps,
# one functional compute period, so the held word settles before the
# synchronized level is seen on the other side. Hold is not checked across the crossing, because
# the receiving registers never sample data that is changing.
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
