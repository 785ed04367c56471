source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)

load_corner_stage 6_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set report_dir $block_dir/reports

# DETAILED ROUTE
# A fixed seed keeps runs repeatable.
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $top_layer \
    -or_seed 1 -verbose 1 {*}$detail_route_options
check_antennas -report_file $report_dir/7_antenna.rpt

check_macros
check_supplies
save_stage 7_detail_route
