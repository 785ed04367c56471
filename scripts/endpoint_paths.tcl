# Usage: sta -no_splash -exit scripts/endpoint_paths.tcl, with PATHS_LIB (the corner's cell
# Liberty), MACRO_LIBS, PATHS_NETLIST (a layout's final netlist), PATHS_SPEF (that layout's
# parasitics at the same corner, as sign-off extracted them), SDC_FILE, SIGNOFF_CORNER,
# SIGNOFF_ROLE and PATHS_ENDS, a list of sides and pins: {max A/D min B/SCD ...}.
#
# Prints the full path, both clocks expanded, to each named endpoint in func mode, so that
# two layouts' paths to the same pin can be compared line by line. It reports; it judges
# nothing. One corner a session, as sign-off reads them.
read_liberty $::env(PATHS_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design vanderhoof_txm
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set failed 0
foreach {side pin} $::env(PATHS_ENDS) {
    puts "#### $side $pin"
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1 || $side ni {max min}} {
        puts "FAIL $side $pin: not one pin of this netlist, or not max or min"
        set failed 1
        continue
    }
    report_checks -path_delay $side -to $pins -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
}
if {$failed} {
    exit 1
}
