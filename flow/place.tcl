source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/scan.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $block_dir/2_floorplan.odb
read_constraints_checked
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only for the places of the flops, by which the chains are stitched.
global_placement -density $placement_density -skip_io

# SCAN CHAINS
stitch_scan_chains $scan_core_chains

# PLACEMENT
# Every port gets a buffer of its own, and the resets, the scan enable and the chain ends
# get their trees. Then the placement is made again from where the cells stand, now driven
# by timing. A fanout bound makes the repair build trees for the nets that reach every
# register of a clock, where a slew limit alone strings buffers in a line across the strip.
buffer_ports
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_placement -density $placement_density -timing_driven -incremental

estimate_parasitics -placement
check_constraints
check_macros
check_supplies floorplan
save_stage 3_place
