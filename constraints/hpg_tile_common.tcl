# ==============================================================================
# hpg_tile_common.tcl
# Tile derates, drivers, loads and port budgets
# ==============================================================================

# The calling SDC creates clk and sets its case analysis first, because the
# mean clock arrival must be measured with both in place.

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The clock comes from a leaf buffer of the top's tree, and every data input
# from a port buffer of the neighbouring tile or of the top.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Cascade and scan outputs see the abutted neighbour's port buffer over a few
# microns. Drive outputs cross the 15 um strip east of the stack.
set_load 2 [get_ports {casc_out_* scan_out*}]
set_load 4 [get_ports {drive_*}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cascade from the tile below, held to -50 ps so that the tile carries its own
# hold delay for the hop.
set_input_delay {*}$outside -max 578 [get_ports {casc_in_*}]
set_input_delay {*}$outside -min -50 [get_ports {casc_in_*}]

# Cascade to the tile above, counted from the clock pin so that the tile's own
# insertion delay is paid on this side.
set_output_delay -clock clk -max 578 [get_ports {casc_out_*}]
set_output_delay -clock clk -min 0   [get_ports {casc_out_*}]

# Coordinate SRAM read data.
set_input_delay {*}$outside -max 520 [get_ports {elem_x* elem_y* elem_r*}]
set_input_delay {*}$outside -min 90  [get_ports {elem_x* elem_y* elem_r*}]

# Sequencer strobes and the reset pipeline, launched by registers of the top.
set_input_delay {*}$outside -max 520 [get_ports {elem_valid elem_first rst_n}]
set_input_delay {*}$outside -min -50 [get_ports {elem_valid elem_first rst_n}]

# Drive codes to the port buffers of the east strip.
set_output_delay {*}$outside -max 695 [get_ports {drive_*}]
set_output_delay {*}$outside -min 0   [get_ports {drive_*}]

# Scan data comes from the lockup latch of the tile below, which opens on the
# falling edge. The minimum allows for a rising-edge register in the top.
set period [get_property [get_clocks clk] period]
set_input_delay  {*}$outside -max [expr {0.55 * $period}] [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0                       [get_ports {scan_in*}]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0                       [get_ports {scan_out*}]
