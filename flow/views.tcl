source [file dirname [info script]]/lib/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set view_dir $block_dir/handoff
file mkdir $view_dir

# One corner a session, so that each view holds only its own corner's delays.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $block_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $block_dir/final_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib

# ABSTRACT
# Met1 to met4 are closed over the whole block, apart from the pins.
if {$corner eq [lindex $timing_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
