source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/clock_report.tcl
set_thread_count $::env(THREADS)

load_corner_stage 5_clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set report_dir $block_dir/reports

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_congestion.rpt
estimate_parasitics -global_routing
report_corners 6_global_route_before_repair

# CLOCK BALANCE ON GLOBAL ROUTES
# The roots are evened out once more on the routed wires, which the placement's forecast
# misses by up to 0.2 ns a root, before the repair sees the clocks.
source [file dirname [info script]]/$design_top/clock.tcl
global_route -start_incremental
balance_clock_roots global_routing 1
global_route -end_incremental
check_clock_roots global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin {*}$antenna_repair_options
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
report_corners 6_global_route
write_clock_report 6_global_route
check_macros
check_supplies
save_stage 6_global_route
write_guides $block_dir/6_global_route.guide
