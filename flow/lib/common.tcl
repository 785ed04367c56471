set design_top $::env(DESIGN_TOP)
set block_dir $::env(BLOCK_DIR)
set platform_dir $::env(PLATFORM_DIR)
source [file dirname [info script]]/../$design_top/setup.tcl

proc dbu_to_microns {value} {
    ord::dbu_to_microns $value
}

proc microns_to_dbu {value} {
    ord::microns_to_dbu $value
}

# LIBRARIES
# Placement works at the slow corner only: hold is closed later at the fast one.
proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(LIB_SLOW)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, in
# one session. The SRAMs have a typical view only, which serves both corners.
proc read_corner_libraries {} {
    global timing_corners
    define_corners {*}$timing_corners
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach corner $timing_corners {
        read_liberty -corner $corner $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
        foreach lib $::env(MACRO_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# Behind the tree the clocks are propagated, and the port budgets count from the mean
# clock arrival at the registers.
proc load_corner_stage {name {clock_tree_built 1}} {
    global block_dir
    set ::clock_tree_built $clock_tree_built
    read_corner_libraries
    read_db $block_dir/$name.odb
    read_constraints_checked
}

# Constraints, wire values of the block's kit and the cells that the flow may add.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(RC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {name} {
    global block_dir
    read_libraries
    read_db $block_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global block_dir
    write_db $block_dir/$name.odb
    write_def $block_dir/$name.def
    write_verilog $block_dir/$name.v
}

proc block {} {
    [[ord::get_db] getChip] getBlock
}

# OBJECT QUERIES
# The macro of a role is the one block instance whose name starts with the role's wrapper.
proc find_macro {role master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match "${role}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro role $role matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master_name} {
        error "macro role $role is a [[$inst getMaster] getName], not a $master_name"
    }
    return $inst
}

proc macro_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_name $port]
        }
    }
    return [lsort -unique $names]
}

# The lower left corner of the macro's outline goes to x y, on the manufacturing grid.
proc place_macro_at {inst x y orientation} {
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech getManufacturingGrid] / double([$tech getDbUnitsPerMicron])}]
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Soft blockages between two macros of a row that stand closer than three spacings, over
# the height they share and mouth_depth beyond it towards the centre band. Each macro also
# gets one between it and the die edge on its outer long side, and a hard one over its halo.
proc add_channel_blockages {} {
    global mouth_depth macro_spacing
    set block [block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set mouth [microns_to_dbu $mouth_depth]
    set reach [microns_to_dbu [expr {3 * $macro_spacing}]]
    set halo [microns_to_dbu $::macro_halo]
    set count 0
    set insts [macro_insts]
    foreach a $insts {
        set box_a [$a getBBox]
        # The halo holds the joins to the macro's supply rings and no rows, so it is closed.
        odb::dbBlockage_create $block [expr {[$box_a xMin] - $halo}] [expr {[$box_a yMin] - $halo}] \
            [expr {[$box_a xMax] + $halo}] [expr {[$box_a yMax] + $halo}]
        set north [expr {[$box_a yMin] > $centre_y}]
        if {$north} {
            soft_blockage [$box_a xMin] [$box_a yMax] [$box_a xMax] [$core yMax]
        } else {
            soft_blockage [$box_a xMin] [$core yMin] [$box_a xMax] [$box_a yMin]
        }
        incr count
        foreach b $insts {
            set box_b [$b getBBox]
            set gap [expr {[$box_b xMin] - [$box_a xMax]}]
            if {$gap <= 0 || $gap > $reach} continue
            set y1 [expr {max([$box_a yMin], [$box_b yMin])}]
            set y2 [expr {min([$box_a yMax], [$box_b yMax])}]
            if {$y2 <= $y1} continue
            if {$north} {
                set y1 [expr {$y1 - $mouth}]
            } else {
                set y2 [expr {$y2 + $mouth}]
            }
            soft_blockage [$box_a xMax] $y1 [$box_b xMin] $y2
            incr count
        }
    }
    puts "channel blockages: $count"
}

proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [block] $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# MACRO PIN BUFFERS
# Each buf_8 that drives an SRAM address or mask pin is fixed on the free site nearest its
# pin, just outside the macro's halo, so that its wire to the pin stays a few microns long.
proc place_macro_pin_buffers {} {
    global macro_halo
    set block [block]
    set clearance [microns_to_dbu [expr {$macro_halo + 0.5}]]
    set reach [microns_to_dbu 40.0]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken [taken_spans]
    set placed 0
    foreach inst [macro_insts] {
        set outline [$inst getBBox]
        set keep_out [list [expr {[$outline xMin] - $clearance}] [expr {[$outline yMin] - $clearance}] \
            [expr {[$outline xMax] + $clearance}] [expr {[$outline yMax] + $clearance}]]
        foreach iterm [$inst getITerms] {
            if {![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]]} continue
            set buffer [pin_buffer $iterm]
            if {$buffer eq ""} continue
            lassign [iterm_centre $iterm] pin_x pin_y
            set width [[$buffer getMaster] getWidth]
            set best ""
            foreach row $rows {
                lassign $row y1 y2 x1 x2 orientation
                if {abs(($y1 + $y2) / 2 - $pin_y) > $reach} continue
                set first [expr {$x1 + max(0, ($pin_x - $reach - $x1) / $site_width) * $site_width}]
                for {set x $first} {$x + $width <= min($x2, $pin_x + $reach)} {incr x $site_width} {
                    if {[overlaps [list $x $y1 [expr {$x + $width}] $y2] $keep_out]} continue
                    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(($y1 + $y2) / 2 - $pin_y)}]
                    if {$best ne "" && $distance >= [lindex $best 0]} continue
                    if {[span_taken $taken $y1 $x [expr {$x + $width}]]} continue
                    set best [list $distance $x $y1 $orientation]
                }
            }
            if {$best eq ""} {
                error "no free site beside [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lassign $best distance x y orientation
            dict lappend taken $y [list $x [expr {$x + $width}]]
            $buffer setOrient $orientation
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            incr placed
        }
    }
    puts "macro pin buffers fixed beside their pins: $placed"
}

proc pin_buffer {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__buf_8"} {
            return [$driver getInst]
        }
    }
    return ""
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Spans of the placed cells, by the bottom of their row.
proc taken_spans {} {
    set taken [dict create]
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc span_taken {taken y x1 x2} {
    if {![dict exists $taken $y]} {
        return 0
    }
    foreach span [dict get $taken $y] {
        if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
            return 1
        }
    }
    return 0
}

# OPENRCX EXTRACTION
# OpenROAD's extraction of a written DEF, in a session of its own, which is the extraction
# that sign-off reads. One SPEF a corner, as PREFIX_CORNER.spef.
set extract_script [file normalize [file dirname [info script]]/../extract.tcl]
proc extract_with_openrcx {def rules_dir prefix corners} {
    global extraction_corners extract_script
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES_DIR) $rules_dir
    set ::env(EXTRACT_CORNERS) [dict filter $extraction_corners key {*}$corners]
    set ::env(EXTRACT_PREFIX) $prefix
    puts [exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $extract_script 2>@1]
}

# STAGE SUMMARY
# Setup and hold at each corner, written to reports/NAME_summary.txt and printed.
proc report_corners {name} {
    global block_dir timing_corners
    set report_dir $block_dir/reports
    file mkdir $report_dir
    set channel [open $report_dir/${name}_summary.txt w]
    foreach corner $timing_corners {
        foreach {side label} {max setup min hold} {
            set slack [sta::worst_slack -$side -corner $corner]
            set tns [sta::total_negative_slack -$side -corner $corner]
            puts $channel "${label}_wns_ns $corner [format %.3f $slack]"
            puts $channel "${label}_tns_ns $corner [format %.3f $tns]"
        }
    }
    close $channel
    foreach corner $timing_corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > $report_dir/${name}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > $report_dir/${name}_hold_$corner.rpt
    }
    report_clock_skew > $report_dir/${name}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_limits.rpt
}

# FILL BESIDE PADDED CELLS
# The fill step knows nothing of placement padding, so it would put decap fill right against
# a padded cell. A plain filler of one site goes on each free side first.
proc fill_beside {masters filler_name} {
    set block [block]
    set filler [[ord::get_db] findMaster $filler_name]
    set width [$filler getWidth]
    set taken [taken_spans]
    set rows [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        dict lappend rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set box [$inst getBBox]
        foreach x [list [expr {[$box xMin] - $width}] [$box xMax]] {
            set in_row 0
            foreach span [dict get $rows [$box yMin]] {
                if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
                    set in_row 1
                }
            }
            if {!$in_row} continue
            if {[span_taken $taken [$box yMin] $x [expr {$x + $width}]]} continue
            set cell [odb::dbInst_create $block $filler "FILLER_PAD_$count"]
            $cell setOrient [$inst getOrient]
            $cell setLocation $x [$box yMin]
            $cell setPlacementStatus PLACED
            dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
            incr count
        }
    }
    puts "fill beside padded cells: $count"
}
