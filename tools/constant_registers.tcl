# Register bits that hold a constant, as synthesis finds them with its register policy free.
# The design is read as tools/synth.tcl reads it, but no register is kept for its name,
# and the report of removed register bits is written to $::env(REGISTER_REPORT). The
# netlist of this run is not used.
set top $::env(DESIGN_TOP)

read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set_dont_use [concat $::env(DONT_USE_CELLS) {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*
}]

set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy free

set parameters {}
foreach {name value} $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $name=$value
}
foreach define $::env(DESIGN_DEFINES) {
    lappend parameters -define $define
}
read_rtl -arrays bits -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -removed $::env(REGISTER_REPORT)
report_results
