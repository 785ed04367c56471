set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES
# The slow corner comes first and sets the units. The SRAM views come last.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Scan flops are put in by the layout flow, and enable flops would need the slower
# scan twin with its own mux, so neither comes out of synthesis.
set_dont_use [concat $::env(DONT_USE_CELLS) {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
}]

# SETTINGS
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
# Registers take the names that Yosys gives them after flattening, listed from the RTL by
# scripts/register_names.py. Sign-off pairs the netlist with that reading of the RTL by
# name, and a register that drives a module port or fills a row of an array is otherwise
# named apart from it.
set_register_policy -like $::env(REGISTER_NAMES) keep
set_keep_registers

# DESIGN
set parameters {}
foreach {name value} $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
foreach define $::env(DESIGN_DEFINES) {
    lappend parameters -define $define
}
# Bits of unpacked arrays are numbered from 0 in each row, as Yosys numbers them.
read_rtl -arrays bits -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages
report_results

# RESULTS
write_netlist $::env(NETLIST)
report_cell_usage > $out_dir/cell_usage.txt
set cell_count [llength [get_cells *]]
set register_count [llength [all_registers -cells]]
puts "cells $cell_count registers $register_count"
set channel [open $out_dir/counts.txt w]
puts $channel "cells $cell_count"
puts $channel "registers $register_count"
close $channel
