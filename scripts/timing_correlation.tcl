package require json

set block_dir $::env(BLOCK_DIR)
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists ::env(KIT_LIB_DIR)]} {
    set kit_lib_dir $::env(KIT_LIB_DIR)
}
set sdc_file constraints/vanderhoof_txm.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
set spef_stem final
if {[info exists ::env(SPEF_STEM)]} {
    set spef_stem $::env(SPEF_STEM)
}

# ONE CORNER IN ONE MODE
# Each corner and mode is timed in a session of its own, as sign-off times them, and the
# session prints one line for the table.
if {[info exists ::env(CORRELATION_CORNER)]} {
    set corner $::env(CORRELATION_CORNER)
    set spef $block_dir/${spef_stem}_$corner.spef
    read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib [lsort [glob $block_dir/views/*.lib]] {
        read_liberty $lib
    }
    read_verilog $block_dir/final.v
    link_design $::env(DESIGN_TOP)
    read_spef $spef

    set ::env(SIGNOFF_MODE) $::env(CORRELATION_MODE)
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    # The port budgets in the SDC ask for clock arrivals, after which the timer keeps the nets
    # it reduced then, so the parasitics are read once more.
    read_spef $spef

    puts [format "worst %s %s %.6f %.6f" $corner $::env(CORRELATION_MODE) [sta::worst_slack -max] [sta::worst_slack -min]]
    exit 0
}

# INPUTS
# Sign-off's folder of a layout is named after the layout's own folder.
set design [file tail [file normalize $block_dir]]
set signoff_dir [file join [file dirname [file normalize $block_dir]] signoff $design]
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir $::env(SIGNOFF_DIR)
}
set faults {}
set report_json $signoff_dir/report.json
foreach path [list $block_dir/final.v $report_json $sdc_file] {
    if {![file exists $path]} {
        lappend faults "missing $path"
    }
}
if {[llength [glob -nocomplain $block_dir/views/*.lib]] == 0} {
    lappend faults "missing SRAM views in $block_dir/views"
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
foreach corner $corners {
    foreach path [list $block_dir/${spef_stem}_$corner.spef $kit_lib_dir/sky130_fd_sc_hd__$corner.lib] {
        if {![file exists $path]} {
            lappend faults "missing $path"
        }
    }
}
if {[llength $faults] > 0} {
    puts [join $faults \n]
    exit 1
}

# SIGN-OFF FIGURES
set channel [open $report_json r]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]
set ::env(DESIGN_TOP) [dict get $report top]

# FLOW TIMING
set output $block_dir/reports/timing_correlation.txt
if {[info exists ::env(CORRELATION_REPORT)]} {
    set output $::env(CORRELATION_REPORT)
}
file mkdir [file dirname $output]
set log_path [file rootname $output].log
set log [open $log_path w]
set flow [dict create]
foreach corner $corners {
    foreach mode $modes {
        set ::env(CORRELATION_CORNER) $corner
        set ::env(CORRELATION_MODE) $mode
        set failed [catch {exec sta -no_splash -exit [info script] 2>@1} text]
        puts $log "# $corner $mode\n$text"
        if {$failed || ![regexp -line "^worst $corner $mode (\\S+) (\\S+)\$" $text -> setup hold]} {
            lappend faults "the timing session of $corner in $mode failed (see $log_path)"
            continue
        }
        dict set flow $mode $corner setup $setup
        dict set flow $mode $corner hold $hold
    }
}
close $log
unset ::env(CORRELATION_CORNER) ::env(CORRELATION_MODE)

# TABLE
set limit 0.050
set over 0
set rows 0
set channel [open $output w]
puts $channel "$design: the flow's timing on ${spef_stem}_CORNER.spef against sign-off's figures"
puts $channel [format "%-6s %-13s %-6s %8s %11s %11s" mode corner check flow_ns signoff_ns difference_ns]
foreach mode $modes {
    foreach corner $corners {
        foreach check {setup hold} {
            set key ${check}_slack_${mode}_${corner}_ns
            set flow_text missing
            set signoff_text missing
            set difference_text -
            set note ""
            if {[dict exists $flow $mode $corner $check]} {
                set flow_slack [dict get $flow $mode $corner $check]
                set flow_text [format %.3f $flow_slack]
            }
            if {[dict exists $figures $key]} {
                set signoff_slack [dict get $figures $key]
                set signoff_text [format %.3f $signoff_slack]
            } else {
                lappend faults "report.json has no figure $key"
            }
            if {$flow_text ne "missing" && $signoff_text ne "missing"} {
                set difference [expr {$flow_slack - $signoff_slack}]
                set difference_text [format %+.3f $difference]
                incr rows
                if {abs($difference) > $limit} {
                    incr over
                    set note "over $limit"
                }
            }
            puts $channel [string trimright [format "%-6s %-13s %-6s %8s %11s %11s  %s" $mode $corner $check $flow_text $signoff_text $difference_text $note]]
        }
    }
}
puts $channel [format "%d of %d rows differ by more than %.3f ns" $over $rows $limit]
foreach fault $faults {
    puts $channel "FAULT $fault"
}
close $channel
set channel [open $output r]
puts -nonewline [read $channel]
close $channel
if {[llength $faults] > 0} {
    exit 1
}

# A layout whose flow extracts as sign-off does must agree within the limit.
if {[info exists ::env(CORRELATION_STRICT)] && $::env(CORRELATION_STRICT) && $over > 0} {
    puts "FAIL $over rows differ from sign-off by more than $limit ns"
    exit 1
}
