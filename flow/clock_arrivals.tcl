read_liberty $::env(ARRIVAL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(DESIGN_TOP)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# ARRIVALS
# The late rising arrival at every core_clk register clock pin, as the clock arrival check
# reads it, one corner a session.
set channel [open $::env(ARRIVAL_TABLE) w]
foreach pin [all_registers -clock core_clk -clock_pins] {
    puts $channel "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}
close $channel
