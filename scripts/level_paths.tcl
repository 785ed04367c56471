# Usage: the layout tool with flow/lib/common.tcl's environment, LEVEL_PATHS_DB (a placed
# database before the clock tree) and LEVEL_PATHS_REPORT (the report out).
source flow/lib/common.tcl
source flow/lib/checks.tcl
read_libraries
read_db $::env(LEVEL_PATHS_DB)
read_constraints_checked
estimate_parasitics -placement

# LEVEL STAGE
# The select and level beside the banks' wire, the gain, the carry-save pair, the final add
# and the operand that takes the scaled sample, by the names that synthesis gives them.
set stages {
    u_core.level_carrier            "select of the pass's carrier"
    u_core.u_filter.pass_level      "level from the carrier's bank"
    u_core.u_filter.pass_gain       "gain 256 - L"
    u_core.u_filter.scale_sum       "carry-save sum"
    u_core.u_filter.scale_carry     "carry-save carry"
    u_core.u_filter.scaled_sample   "final add"
    u_core.u_filter.state0_port0_write_data "operand and filter-state write"
}
set report [open $::env(LEVEL_PATHS_REPORT) w]
puts $report [format "%-40s %-31s %9s %s" register stage "slack_ns" "worst path"]
set failed 0
foreach {register label} $stages {
    set pins [get_pins -quiet ${register}*/D]
    if {[llength $pins] == 0} {
        puts $report "FAIL no $register register in the database"
        set failed 1
        continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set start [get_full_name [[$path startpoint] pin]]
    set end [get_full_name [[$path endpoint] pin]]
    puts $report [format "%-40s %-31s %9s %s to %s" $register $label [sta::format_time [$path slack] 3] $start $end]
}
close $report

# WORST PATHS
foreach {register label} $stages {
    set pins [get_pins -quiet ${register}*/D]
    if {[llength $pins] == 0} continue
    report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        >> $::env(LEVEL_PATHS_REPORT)
}
if {$failed} {
    error "a register of the level stage is missing"
}
