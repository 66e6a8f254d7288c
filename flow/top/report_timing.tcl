# ==============================================================================
# report_timing.tcl
# Placed timing of the top at one corner
# ==============================================================================

set corner   $::env(TOP_CORNER)

read_db $::env(TOP_ODB)

# Libraries of one corner
source [file dirname [info script]]/../scripts/corner_libs.tcl
read_corner_libs $corner
read_sram_libs
read_liberty $::env(TILE_LIB)

read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary
puts "corner $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths of each clock and of the bounded crossings
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 1

# Failing endpoints by unit
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    regsub {\..*} $name {} unit
    dict incr endpoints $unit
}
puts "failing setup endpoints by unit"
dict for {unit count} $endpoints {
    puts [format "  %-28s %6d" $unit $count]
}
