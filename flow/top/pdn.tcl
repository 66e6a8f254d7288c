# ==============================================================================
# pdn.tcl
# Top level supply grid from M1 rails to the M9 bumps
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Strap offsets count from the core's lower left corner, and the rows put it
# at the west end of the control region, under the SRAM array. The core is
# widened to the die, so that the straps cover the western SRAM columns and
# stay under the bumps.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$die xMin] [$core yMin] [$die xMax] [$core yMax]]

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The bumps of each net are 50 um apart, so M8 and M9 carry the whole
# current sideways to every M7 strap. Signals end at M7, so both layers are
# filled with straps of 1.8 um, below the 2 um width limit and the width at
# which a via needs two cuts. M9 holds seven straps of each net every
# 50 um, which puts a strap centre under each bump column (VSS at 11.7 um,
# VDD at 36.7 um and every 50 um on). M8 straps every 6 um keep each M9
# strap long enough to reach the outermost bump rows, since pdngen trims a
# strap at its last via.
#
# The M5 pitch puts a strap pair at each end of the feed channel rows
# (x 98.5 and 113.8 um), where the clock tree and SRAM clock buffers sit.
# A rail stub of a few microns there gave most of the drop under them.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.544 -offset 1.828
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4   -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0   -offset 3.1
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.771 -pitch 7.143 -offset 4.657

# V6 and V8 arrays at the default pitch break the cut spacing rules, so
# both connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps cross the SRAMs' horizontal M4 supply pins.
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39 fakeram_256x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Tile grid
# ------------------------------------------------------------------------------

# The tiles' supply pins are their own M6 straps, met by the core M7 straps.
define_pdn_grid -name tile -macro -cells hpg_tile -voltage_domains CORE -halo {0 0 0 0}

add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
