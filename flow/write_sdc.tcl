source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)
set mode $::env(SIGNOFF_MODE)
set view_dir $block_dir/handoff
file mkdir $view_dir

# The constraints of one mode as they stand behind the tree, with the port budgets tied to
# the register nearest the mean clock arrival.
load_corner_stage final
foreach corner $timing_corners {
    read_spef -corner $corner $block_dir/final_$corner.spef
}
set sdc_file $view_dir/${design_top}_$mode.sdc
write_sdc $sdc_file

# Each driving cell is written with the first library read, the slow one. The library goes,
# so that the cell is found in whichever corner the chip loads.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
puts "driving cells freed of their library: $count"
