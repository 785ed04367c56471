# FLOW CHECKS
# Each one stops the stage with an error, so that a broken database is never handed on.

# Read the constraints and stop on any object that they name and the design lacks.
proc read_constraints_checked {} {
    tee -variable messages {read_constraints}
    set missing [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $missing] > 0} {
        error "constraints name objects that the design lacks:\n[join $missing \n]"
    }
}

# Every endpoint has a clock or a bound, no register lacks a clock, and no loop is cut
# by the timer's own choice.
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    if {[string trim $report] ne ""} {
        error "check_setup:\n[string range $report 0 4000]"
    }
    puts "constraints: every endpoint is constrained"
}

# Macros lie inside the core, on the manufacturing grid, fixed, in their planned
# orientation, and at least macro_spacing apart.
proc check_macros {} {
    global macro_roles macro_orientation macro_spacing
    set block [block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set spacing [microns_to_dbu $macro_spacing]
    set faults {}
    set insts [macro_insts]
    if {[llength $insts] != [llength $macro_roles] / 2} {
        lappend faults "[llength $insts] macros, the plan has [expr {[llength $macro_roles] / 2}]"
    }
    foreach {role master} $macro_roles {
        set inst [find_macro $role $master]
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set orientation [dict get $macro_orientation $role]
        if {[$inst getOrient] ne $orientation} {
            lappend faults "$name is [$inst getOrient], the plan has $orientation"
        }
    }
    foreach a $insts {
        foreach b $insts {
            if {[$a getName] >= [$b getName]} continue
            set gap [box_gap [$a getBBox] [$b getBBox]]
            if {$gap < $spacing} {
                lappend faults "[$a getName] and [$b getName] are [dbu_to_microns $gap] um apart"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $insts] legal"
}

# Distance between two boxes, 0 where they touch or overlap.
proc box_gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
    expr {int(sqrt(double($dx) * $dx + double($dy) * $dy))}
}

# Every supply pin of every instance is on its supply net, and each supply net is one
# connected grid.
proc check_supplies {{stage placed}} {
    global power_net ground_net
    set block [block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[llength $faults] >= 20} break
            }
        }
        if {[llength $faults] >= 20} break
    }
    if {[llength $faults] > 0} {
        error "supply pins off their nets:\n[join $faults \n]"
    }
    foreach net [list $power_net $ground_net] {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies: every supply pin joined, both grids connected"
}
