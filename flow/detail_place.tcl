source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $block_dir/3_place.odb
read_constraints_checked
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# The placement moved cells since the last repair, so slews and loads are mended again.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING
# Ideal clocks at the slow corner, with scan flops, clock gates, derates and uncertainty.
estimate_parasitics -placement
set report_dir $block_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/4_setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_wns
report_tns
report_design_area
set channel [open $report_dir/4_summary.txt w]
puts $channel "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $channel "tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $channel

check_constraints
check_macros
check_supplies
save_stage 4_detail_place
file copy -force $block_dir/4_detail_place.def $block_dir/placed.def
