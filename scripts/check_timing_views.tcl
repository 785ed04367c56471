# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set script [file normalize [info script]]
set block_dir $::env(BLOCK_DIR)
set design_top [setting DESIGN_TOP vanderhoof_txm]
set kit_lib_dir [setting KIT_LIB_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib]
set view_dir [file normalize [setting VIEW_DIR $block_dir/handoff]]
set sdc_file [file normalize [setting SDC_FILE constraints/vanderhoof_txm.sdc]]
set check_dir [file normalize [setting CHECK_DIR build/checks/[file tail $block_dir]/timing_views]]
set corners [setting VIEW_CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}]
set modes [setting VIEW_MODES {func shift}]
set wrapper_top ${design_top}_wrapper
set wrapper_file $check_dir/$wrapper_top.v

# A port fails where flat and view differ by more than this, whatever its path delay.
set tolerance 0.020

# Ports that a mode leaves out of the comparison, by pattern. The scan ports have no budget
# in func that the chip uses, and shift compares their arcs under the budgets that it does
# use. The views are written from the functional constraints with test_mode at 0, so their
# reset arcs end at the synchronizers. In shift test_mode is 1 and the reset pins reach every
# clear pin past the synchronizers, which no view holds.
set left_out {
    func {scan_in* scan_out*}
    shift {core_rst_n coder_rst_n}
}

# The only warnings that a session may give. The tap cells have no Liberty and are read as
# empty boxes, and the two clocks are asynchronous, so they share no period.
set known_warnings {
    {^Warning 198: .* module sky130_fd_sc_hd__tapvpwrvgnd_1 not found}
    {^Warning 1010: No common period was found between clocks}
}

# SESSION HELPERS
proc ns {time} {
    sta::time_sta_ui $time
}

proc port_is_input {port} {
    expr {[get_property $port direction] eq "input"}
}

# Time of the launching clock edge, which the path's tag names after its scene.
proc launch_edge {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        error "no launch clock in the tag [$path tag]"
    }
    ns [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Worst path end of one side from an input or to an output. Ends of a set_max_delay with no
# capture clock are inner pins where a path stops under case analysis (the reset bypass
# multiplexers in func). No view can carry them, so they are counted and left out.
proc port_result {port side} {
    if {[port_is_input $port]} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
    }
    set worst {}
    set inner 0
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {[$end is_path_delay] && [$end target_clk] eq "NULL"} {
            incr inner
            continue
        }
        set slack [ns [$end slack]]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set path [$end path]
        set arrival [ns [$end data_arrival_time]]
        if {[port_is_input $port]} {
            set delay [expr {$arrival - [ns [[$path start_path] arrival]]}]
        } else {
            set delay [expr {$arrival - [launch_edge $path]}]
        }
        if {[$end is_output_delay]} {
            set kind output
        } elseif {[$end is_path_delay]} {
            set kind bound_[$end check_role]
        } else {
            set kind [$end check_role]
        }
        set kind [string map {" " _} $kind]
        set worst [list $slack $delay $kind [get_name [$end target_clk]] [get_full_name [$end pin]]]
    }
    list $worst $inner
}

# One line a port and side. Clock ports carry no data path of their own.
proc write_port_results {file_name} {
    set channel [open $file_name w]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports} {
            puts $channel "clock\t$name"
            continue
        }
        foreach side {max min} {
            lassign [port_result $port $side] worst inner
            if {[llength $worst]} {
                lassign $worst slack delay kind clock end
                puts $channel [format "port\t%s\t%s\t%s\t%.4f\t%.4f\t%s\t%s\t%s" $name $direction $side \
                    $slack $delay $kind $clock $end]
            } else {
                puts $channel "port\t$name\t$direction\t$side\tnone"
            }
            if {$inner > 0} {
                puts $channel "inner\t$name\t$side\t$inner"
            }
        }
    }
    close $channel
}

# The SDC bounds the resets and the clock crossings with set_max_delay -ignore_clock_latency.
# A view folds each register's clock insertion into its check arcs and can't take it out
# again, so both sessions read these bounds with the clock latency counted. The resets are
# then compared on their recovery arcs under the same 20 ns, and their hold stays false.
# OpenSTA reads the text of each calling command as a list to find the SDC line of an
# exception, so these replacements call through eval and never with {*}.
rename set_max_delay sdc_set_max_delay
set latency_bounds {}
proc set_max_delay {args} {
    if {"-ignore_clock_latency" in $args} {
        lappend ::latency_bounds $args
    }
    eval [linsert [lsearch -all -inline -not -exact $args -ignore_clock_latency] 0 sdc_set_max_delay]
}

# The bounds as the SDC gives them, to show what a chip that reads the view with them sees.
proc restore_latency_bounds {} {
    foreach words $::latency_bounds {
        eval [linsert $words 0 sdc_set_max_delay]
    }
}

proc read_cell_libraries {corner} {
    global kit_lib_dir block_dir
    read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib [lsort [glob $block_dir/views/*.lib]] {
        read_liberty $lib
    }
}

if {[setting VIEW_SESSION ""] eq "flat"} {
    # FLAT SESSION
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set prefix ${mode}_$corner
    read_cell_libraries $corner
    read_verilog $block_dir/final.v
    link_design $design_top
    read_spef $block_dir/final_$corner.spef

    # Reference registers of the port budgets, by clock
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    array set reference {}
    proc note_reference {words} {
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} return
        set clock [lindex $words [lsearch -exact $words -clock]+1]
        set ::reference($clock) [get_full_name [lindex $words $at+1]]
    }
    proc set_input_delay {args} {
        note_reference $args
        eval [linsert $args 0 sdc_set_input_delay]
    }
    proc set_output_delay {args} {
        note_reference $args
        eval [linsert $args 0 sdc_set_output_delay]
    }

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]

    set channel [open $check_dir/${prefix}_flat.txt w]
    foreach clock [lsort [array names reference]] {
        set pin [get_pins $reference($clock)]
        puts $channel [format "reference\t%s\t%s\t%.6f\t%.6f" $clock $reference($clock) \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $channel
    write_port_results $check_dir/${prefix}_flat_ports.txt
    restore_latency_bounds
    write_port_results $check_dir/${prefix}_flat_sdc_bounds.txt

    # One-instance wrapper with the block's ports, bus by bus
    set lines {}
    set names {}
    set ports [[[sta::top_instance] cell] port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [sta::get_name $port]
        set direction [sta::port_direction $port]
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [sta::get_name [$members next]] -> index
                lappend indices $index
            }
            $members finish
            lappend lines " $direction \[[lindex $indices 0]:[lindex $indices end]\] $name;"
        } else {
            lappend lines " $direction $name;"
        }
        lappend names $name
    }
    $ports finish
    set channel [open $wrapper_file w]
    puts $channel "// Written by scripts/check_timing_views.tcl from $block_dir/final.v."
    puts $channel "module $wrapper_top ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel " $design_top u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    puts "flat session done"

} elseif {[setting VIEW_SESSION ""] eq "view"} {
    # VIEW SESSION
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set prefix ${mode}_$corner
    read_cell_libraries $corner
    read_liberty $view_dir/${design_top}_$corner.lib
    read_verilog $wrapper_file
    link_design $wrapper_top

    # Reference arrivals of the flat session
    array set offset {}
    set channel [open $check_dir/${prefix}_flat.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] word clock pin late early
        set offset($clock,max) $late
        set offset($clock,min) $early
    }
    close $channel

    # The SDC counts each budget from the clock arrival at a reference register. Here the
    # view's own clock pin would be taken, which the clock reaches with no insertion, while
    # the view's arcs carry the block's tree: its setup and hold arcs have the capture
    # insertion taken off, and its clock-to-output arcs have the launch insertion in them.
    # So each budget is counted from the clock edge instead, with the reference register's
    # arrival in the flat session of this corner added to an input delay and taken off an
    # output delay, late for -max and early for -min, as the flat session counts it.
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    proc shifted_delay {command sign words} {
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            eval [linsert $words 0 $command]
            return
        }
        set words [lreplace $words $at $at+1]
        set clock [lindex $words [lsearch -exact $words -clock]+1]
        set sides [lsearch -all -inline -regexp $words {^-(min|max)$}]
        set words [lsearch -all -inline -not -regexp $words {^-(min|max)$}]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        set value_at [lsearch -regexp $words {^-?[0-9.]+$}]
        set value [lindex $words $value_at]
        foreach side $sides {
            set delay [expr {$value + $sign * $::offset($clock,[string range $side 1 end])}]
            eval [linsert [lreplace $words $value_at $value_at $delay] 0 $command] $side
        }
    }
    proc set_input_delay {args} {
        shifted_delay sdc_set_input_delay 1 $args
    }
    proc set_output_delay {args} {
        shifted_delay sdc_set_output_delay -1 $args
    }

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]

    # The SDC's derates stay on the view's instance. They act on its clock-to-output arcs
    # only, since -cell_delay leaves check arcs alone. On the release 1.2 layouts the
    # outputs agreed with flat to 10 ps this way and read up to 0.47 ns better at ss with
    # the derates taken off the instance: the view's setup and hold arcs come from derated
    # paths, while its clock-to-output arcs hold none. The second set of results repeats
    # that measurement. The resets have check arcs only, so the bounds as the SDC gives
    # them can be timed after it.
    write_port_results $check_dir/${prefix}_view_ports.txt
    foreach side {early late} {
        set_timing_derate -$side -cell_delay 1.0 [get_cells u_view]
    }
    write_port_results $check_dir/${prefix}_view_underated.txt
    restore_latency_bounds
    write_port_results $check_dir/${prefix}_view_sdc_bounds.txt
    puts "view session done"

} else {
    # COMPARISON
    set failed 0
    proc fail {text} {
        global failed
        incr failed
        puts "FAIL $text"
    }

    proc read_results {file_name} {
        set results [dict create]
        if {[catch {open $file_name} channel]} {
            fail "no results in $file_name"
            return $results
        }
        foreach line [split [string trimright [read $channel] \n] \n] {
            set fields [split $line \t]
            switch -regexp -- $line {
                {^port\t\S+\t(input|output)\t(max|min)\tnone$} {
                    dict set results port [lindex $fields 1] [lindex $fields 3] {}
                }
                {^port\t\S+\t(input|output)\t(max|min)\t-?[0-9.]+\t-?[0-9.]+\t\S+\t\S+\t\S+$} {
                    dict set results port [lindex $fields 1] [lindex $fields 3] [lrange $fields 4 end]
                }
                {^inner\t\S+\t(max|min)\t[0-9]+$} {
                    dict set results inner [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
                }
                {^clock\t\S+$} {
                    dict lappend results clock [lindex $fields 1]
                }
                default {
                    fail "unparsed line in $file_name: $line"
                }
            }
        }
        close $channel
        return $results
    }

    proc run_session {kind mode corner} {
        global script check_dir known_warnings
        set log $check_dir/${mode}_${corner}_$kind.log
        set ::env(VIEW_SESSION) $kind
        set ::env(VIEW_MODE) $mode
        set ::env(VIEW_CORNER) $corner
        set status [catch {exec sta -no_splash -exit $script > $log 2>@1} message]
        unset ::env(VIEW_SESSION) ::env(VIEW_MODE) ::env(VIEW_CORNER)
        set channel [open $log]
        set text [read $channel]
        close $channel
        set ok [expr {!$status}]
        foreach line [split $text \n] {
            if {[regexp {^(Error|\[ERROR)} $line]} {
                fail "$mode $corner $kind session: $line"
                set ok 0
            } elseif {[regexp {^(Warning|\[WARNING)} $line]} {
                set known 0
                foreach pattern $known_warnings {
                    if {[regexp $pattern $line]} {
                        set known 1
                    }
                }
                if {!$known} {
                    fail "$mode $corner $kind session: $line"
                    set ok 0
                }
            }
        }
        if {![regexp -line "^$kind session done\$" $text]} {
            fail "$mode $corner $kind session did not finish (exit status $status, $log)"
            set ok 0
        }
        return $ok
    }

    proc is_left_out {mode port} {
        foreach pattern [dict get $::left_out $mode] {
            if {[string match $pattern $port]} {
                return 1
            }
        }
        return 0
    }

    # Largest difference of one side between two result sets over the given ports, and the
    # failures.
    proc compare {label side ports flat view {quiet 0}} {
        global tolerance
        set largest {}
        set untimed {}
        foreach port $ports {
            set flat_result [dict get $flat port $port $side]
            if {![dict exists $view port $port $side]} {
                if {!$quiet} {
                    fail "$label $port: missing from the view session"
                }
                continue
            }
            set view_result [dict get $view port $port $side]
            if {![llength $flat_result] && ![llength $view_result]} {
                lappend untimed $port
                continue
            }
            if {![llength $view_result] || ![llength $flat_result]} {
                set where [expr {[llength $flat_result] ? "flat" : "view"}]
                if {!$quiet} {
                    fail "$label $port: timed in the $where session only"
                }
                continue
            }
            lassign $flat_result flat_slack delay kind clock end
            set view_slack [lindex $view_result 0]
            set difference [expr {$view_slack - $flat_slack}]
            if {![llength $largest] || abs($difference) > abs([lindex $largest 0])} {
                set largest [list $difference $port $flat_slack $view_slack $kind]
            }
            if {!$quiet && abs($difference) > $tolerance} {
                fail [format "%s %s (%s, %s): flat %+.3f ns, view %+.3f ns, difference %+.3f over %.3f" \
                    $label $port $kind $end $flat_slack $view_slack $difference $tolerance]
            }
        }
        list $largest $untimed
    }

    # FILES
    file mkdir $check_dir
    set missing 0
    foreach file_name [list $block_dir/final.v $sdc_file] {
        if {![file isfile $file_name]} {
            fail "missing $file_name"
            incr missing
        }
    }
    if {![llength [glob -nocomplain $block_dir/views/*.lib]]} {
        fail "no SRAM Liberty in $block_dir/views"
        incr missing
    }
    foreach corner $corners {
        foreach file_name [list $block_dir/final_$corner.spef $kit_lib_dir/sky130_fd_sc_hd__$corner.lib \
            $view_dir/${design_top}_$corner.lib] {
            if {![file isfile $file_name]} {
                fail "missing $file_name"
                incr missing
            }
        }
    }
    foreach mode $modes {
        if {![dict exists $left_out $mode]} {
            fail "no comparison is set up for mode $mode"
            incr missing
        }
    }
    if {$missing} {
        puts "timing views of $design_top: $missing files or settings missing, nothing compared"
        exit 1
    }
    puts [format "every compared port must agree within %.3f ns" $tolerance]

    # MODES AND CORNERS
    set sides {max setup min hold}
    foreach mode $modes {
        foreach corner $corners {
            set prefix ${mode}_$corner
            if {![run_session flat $mode $corner] || ![run_session view $mode $corner]} continue
            set before $failed
            set results [dict create]
            foreach name {flat_ports view_ports flat_sdc_bounds view_sdc_bounds view_underated} {
                dict set results $name [read_results $check_dir/${prefix}_$name.txt]
                if {![dict exists $results $name port]} {
                    fail "$mode $corner: no port results in ${prefix}_$name.txt"
                }
            }
            if {$failed > $before} continue
            set flat [dict get $results flat_ports]
            set view [dict get $results view_ports]
            set ports [lsort [dict keys [dict get $flat port]]]
            if {$ports ne [lsort [dict keys [dict get $view port]]]} {
                fail "$mode $corner: the wrapper's ports differ from the block's"
            }
            set compared {}
            set skipped {}
            foreach port $ports {
                if {[is_left_out $mode $port]} {
                    lappend skipped $port
                } else {
                    lappend compared $port
                }
            }
            foreach pattern [dict get $left_out $mode] {
                if {![llength [lsearch -all -glob $skipped $pattern]]} {
                    fail "$mode $corner: $pattern, left out of the comparison, matches no port of the block"
                }
            }

            set channel [open $check_dir/${prefix}_flat.txt]
            foreach line [split [string trim [read $channel]] \n] {
                if {![regexp {^reference\t(\S+)\t(\S+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> clock pin late early]} {
                    fail "unparsed line in ${prefix}_flat.txt: $line"
                    continue
                }
                puts [format "%s %s %s: budgets count from %s at %.3f ns late, %.3f ns early" \
                    $mode $corner $clock $pin $late $early]
            }
            close $channel

            foreach {side check} $sides {
                set label "$mode $corner $check"
                lassign [compare $label $side $compared $flat $view] largest untimed
                if {![llength $largest]} {
                    fail "$label: no port timed in either session"
                    continue
                }
                lassign $largest difference port flat_slack view_slack kind
                puts [format "%s: largest difference %+.3f ns at %s (%s, flat %+.3f, view %+.3f)" \
                    $label $difference $port $kind $flat_slack $view_slack]
                puts "$label: no path in either at [llength $untimed] ports: [join $untimed { }]"
                lassign [lindex [compare $label $side $compared $flat [dict get $results view_underated] 1] 0] \
                    difference port
                puts [format "%s without the derates on the view's instance: largest difference %+.3f ns at %s" \
                    $label $difference $port]
                lassign [lindex [compare $label $side $skipped $flat $view 1] 0] difference port
                if {$difference ne ""} {
                    puts [format "%s, not judged: largest difference %+.3f ns at %s of the %d ports left out" \
                        $label $difference $port [llength $skipped]]
                }
            }

            # Ports under a bound, as the SDC gives it
            dict for {port port_sides} [dict get $flat port] {
                set kind [lindex [dict get $port_sides max] 2]
                if {![string match bound_* $kind]} continue
                set flat_slack [lindex [dict get $results flat_sdc_bounds port $port max] 0]
                set view_slack [lindex [dict get $results view_sdc_bounds port $port max] 0]
                if {$flat_slack eq "" || $view_slack eq ""} {
                    fail "$mode $corner $port: no path under the bound as the SDC gives it"
                    continue
                }
                puts [format "%s %s %s under the SDC's own bound (-ignore_clock_latency): flat %+.3f ns, view %+.3f ns" \
                    $mode $corner $port $flat_slack $view_slack]
            }
            if {[dict exists $flat inner]} {
                dict for {port counts} [dict get $flat inner] {
                    dict for {side count} $counts {
                        puts "$mode $corner $port: $count inner ends of a bound left out of the flat $side paths"
                    }
                }
            }
            puts "$mode $corner clock ports: [join [dict get $flat clock] { }]"
            puts "$mode $corner ports left out: [join $skipped { }]"
        }
    }

    if {$failed} {
        puts "timing views of $design_top: $failed failures"
        exit 1
    }
    puts "timing views of $design_top: every compared port agrees in [join $modes { and }] at [llength $corners] corners"
}
