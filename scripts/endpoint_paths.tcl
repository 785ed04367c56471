# Usage: sta -no_splash -exit scripts/endpoint_paths.tcl, with PATHS_LIB (the corner's cell
# Liberty), MACRO_LIBS, PATHS_NETLIST (a layout's final netlist), PATHS_SPEF (that layout's
# parasitics at the same corner, as sign-off extracted them), SDC_FILE, SIGNOFF_CORNER,
# SIGNOFF_ROLE, PATHS_MODE (func unless set) and PATHS_ENDS, a list of side, direction and
# pin or port: {max to A/D min to B/SCD max from scan_in[5] ...}.
#
# Prints the worst full path, both clocks expanded, to or from each named pin or port, so
# that two layouts' (or two extractions') paths can be compared line by line. It reports;
# it judges nothing. One corner a session, as sign-off reads them.
read_liberty $::env(PATHS_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design vanderhoof_txm
if {![info exists ::env(PATHS_MODE)]} {
    set ::env(PATHS_MODE) func
}
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set failed 0
foreach {side direction name} $::env(PATHS_ENDS) {
    puts "#### $side $direction $name"
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] != 1 || $side ni {max min} || $direction ni {to from}} {
        puts "FAIL $side $direction $name: not one pin or port of this netlist, or not max or min, to or from"
        set failed 1
        continue
    }
    report_checks -path_delay $side -$direction $pins -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
}
if {$failed} {
    exit 1
}
