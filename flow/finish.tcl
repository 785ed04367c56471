source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)

load_corner_stage 7_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# One plain site beside each padded cell, then decap where a gap takes one, then plain fill.
fill_beside $padded_cells sky130_fd_sc_hd__fill_1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog -remove_cells $fill_cells $block_dir/final.v

# PARASITICS
# OpenRCX on the routed DEF, in a session of its own, with the block's kit rules for each
# corner, as sign-off extracts. The router's own extraction of the same rules reads short
# nets up to a third heavier and long clock wires lighter.
extract_with_openrcx $block_dir/final.def $::env(RULES_DIR) $block_dir/final [dict keys $extraction_corners]
foreach corner $timing_corners {
    read_spef -corner $corner $block_dir/final_$corner.spef
}

# TIMING
report_corners 8_final
report_clock_skew
report_design_area
