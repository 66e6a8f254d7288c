# ==============================================================================
# tile_pdn.tcl
# Tile supply grid with M6 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------

# The M5 strap positions are shared with the pin plan, which keeps the north
# and south pins clear of them.
lassign $::env(TILE_M5_STRAPS) m5_offset m5_width m5_spacing m5_pitch

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset

# Infill straps lie between the planned ones, at the offsets given. They stop
# short of the die edge, where the pins drop to M4, so the pin plan stands.
if {[env_var_exists_and_non_empty TILE_M5_INFILL]} {
  foreach offset $::env(TILE_M5_INFILL) {
    add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
      -pitch $m5_pitch -offset $offset
  }
}

add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
