# ==============================================================================
# post_resize.tcl
# Wire length limit on placement buffering
# ==============================================================================

# Run 09 met the 320 ps slew limit after repair, and detailed routing then
# took two feed-channel nets of 170 um from one BUFx3 to 435 ps. Repair is
# run again with a length limit, so that no net spans more than a quarter of
# the SRAM array and routing detours stay inside the slew margin.
repair_design -max_wire_length 120 -slew_margin $::env(SLEW_MARGIN) -verbose
