source [file dirname [info script]]/lib/common.tcl
set_thread_count $::env(THREADS)
set view_dir $block_dir/handoff
file mkdir $view_dir

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

if {![info exists ::env(VIEW_CORNER)]} {
    # ABSTRACT
    # Met1 to met4 are closed over the whole block, apart from the pins. Met5 stays open,
    # since it belongs to the chip, and the met4 straps are the supply pins.
    read_db $block_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef

    # NETLISTS
    # The netlist with supplies keeps the decap cells, which hold devices that LVS must see,
    # and leaves out only the plain fill.
    write_verilog -remove_cells $fill_cells $view_dir/$design_top.v
    write_verilog -include_pwr_gnd -remove_cells [lsearch -all -inline $fill_cells *__fill_*] \
        $view_dir/${design_top}_pg.v
} else {
    # TIMING VIEW
    # One corner a session, so that each view holds only its own corner's delays. Mode model
    # has no port drivers, which would otherwise count into every arc of the view.
    set corner $::env(VIEW_CORNER)
    read_liberty $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $block_dir/final.odb
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) model
    read_sdc $::env(SDC_FILE)
    read_spef $block_dir/final_$corner.spef
    write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
}
