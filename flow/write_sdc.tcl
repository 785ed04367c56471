source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)
set view_dir $block_dir/handoff
file mkdir $view_dir

# The functional constraints as they stand behind the tree, with the port budgets tied to
# the register nearest the mean clock arrival.
load_corner_stage final
foreach corner $timing_corners {
    read_spef -corner $corner $block_dir/final_$corner.spef
}
write_sdc $view_dir/$design_top.sdc
