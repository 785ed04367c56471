source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)
set step $::env(ECO_STEP)
set kit_dir $::env(KIT_DIR)
set report_dir $block_dir/reports
file mkdir $report_dir

# The block's margins and change limit.
source [file dirname [info script]]/$design_top/eco.tcl

# The derived wire values are sourced after the platform's, which they replace.
proc load_eco {path} {
    global kit_dir signal_layers clock_layers padded_cells
    read_corner_libraries
    read_db $path
    set ::clock_tree_built 1
    read_constraints_checked
    source $kit_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_placement_padding -masters $padded_cells -left 1 -right 1
    # The router's own antenna loads would otherwise take buf_1 from the cell LEF.
    set_dont_use [dict keys [banned_cells]]
}

# BANNED CELLS
# The kit derivation's record names each banned cell and its replacement.
proc banned_cells {} {
    global kit_dir
    set channel [open $kit_dir/banned_cells.tsv r]
    gets $channel
    set map [dict create]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set map [lindex $fields 0] [lindex $fields 5]
    }
    close $channel
    return $map
}

proc banned_count {} {
    set map [banned_cells]
    set count 0
    foreach inst [[block] getInsts] {
        if {[dict exists $map [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# The router may add cells for antennas, so each step looks again.
proc check_no_banned {label} {
    set map [banned_cells]
    set found {}
    foreach inst [[block] getInsts] {
        if {[dict exists $map [[$inst getMaster] getName]]} {
            lappend found "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $found] > 0} {
        error "$label: [llength $found] banned cells in the design: [join [lrange $found 0 9] {, }]"
    }
    puts "$label: no banned cell"
}

# CELL AND NET STATES
proc is_fill {inst} {
    global fill_cells
    set master [$inst getMaster]
    expr {[$master getName] in $fill_cells || [$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

# Master, place and orientation of every cell but fill, decap and taps.
proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        if {[is_fill $inst]} continue
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_cells {before} {
    set changed {}
    dict for {name state} [cell_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

# LEGALIZATION AND ROUTING
# Every placed cell but the given ones is locked while the legalizer runs.
proc legalize_cells {names} {
    set moving [dict create]
    foreach name $names {
        dict set moving $name 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The nets on changed cells and the nets whose pins changed lose their wires, the end of the
# incremental global route brings their guides up to date, and the router wires them again.
proc reroute_nets {cells pins_before label} {
    global report_dir top_layer antenna_diode antenna_margin
    set block [block]
    set nets [dict create]
    foreach name $cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set nets $name 1
        }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "$label: [llength $cells] cells changed, wires of $destroyed nets taken up"
    global_route -end_incremental

    # The router's own antenna cure may add a buf_1 as a load gate, which the kit update
    # bans, so the router cures antennas with metal bridges and the rest get diodes.
    detailed_route -output_drc $report_dir/${label}_route_drc.rpt -bottom_routing_layer met1 \
        -top_routing_layer $top_layer -or_seed 1 -verbose 1 -bridge_antennas

    # Long rerouted nets can break the antenna rules again.
    for {set round 1} {[check_antennas -report_file $report_dir/${label}_antenna.rpt] > 0} {incr round} {
        if {$round > 3} {
            error "$label: antenna violations left after three repairs"
        }
        repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
        detailed_route -output_drc $report_dir/${label}_route_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer $top_layer -or_seed 1 -verbose 1 -bridge_antennas
    }
}

# FILL AND PARASITICS
# Fill as in the frozen flow. Extraction counts the metal of the fill cells, so a stage
# without fill is filled before it is extracted.
proc fill_rows {} {
    global padded_cells fill_cells
    fill_beside $padded_cells sky130_fd_sc_hd__fill_1
    filler_placement $fill_cells
    global_connect
}


# OpenRCX on a DEF of the design as it stands, with the derived rules, as sign-off extracts.
proc write_openrcx_spefs {name corners} {
    global block_dir kit_dir
    write_def $block_dir/${name}_extracted.def
    extract_with_openrcx $block_dir/${name}_extracted.def $kit_dir $block_dir/$name $corners
    file delete $block_dir/${name}_extracted.def
}

# SWAP
# Each banned cell takes its replacement in place. Only the swapped cells are legalized,
# and only their nets are routed again.
if {$step eq "swap"} {
    load_eco $::env(ECO_START)
    set channel [open $block_dir/base_cells.tsv w]
    dict for {name state} [cell_states] {
        puts $channel [join [list $name {*}$state] \t]
    }
    close $channel

    set removed 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "fill and decap removed: $removed"

    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    set map [banned_cells]
    set swapped [dict create]
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $map $master]} continue
        # A dont_touch cell is swapped too, since no banned cell may stay, and keeps its mark.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] [dict get $map $master]
        $inst setDoNotTouch $held
        dict incr swapped "$master -> [dict get $map $master]"
    }
    dict for {pair count} $swapped {
        puts "swapped $pair: $count"
    }
    check_no_banned swap

    set changed [changed_cells $before]
    legalize_cells $changed
    set after [cell_states]
    set moved 0
    foreach name $changed {
        if {[lrange [dict get $before $name] 1 end] ne [lrange [dict get $after $name] 1 end]} {
            incr moved
        }
    }
    puts "swapped cells moved by the legalizer: $moved"
    reroute_nets [changed_cells $before] $pins_before 1_swap
    check_no_banned 1_swap

    check_macros
    check_supplies
    save_stage 1_swap
    fill_rows
    write_openrcx_spefs 1_swap $timing_corners
}

# REPAIR
# On the swapped and routed design with its extracted wires, only what fails is repaired:
# design rules, then setup by sizing, then by buffers where sizing is not enough, then hold.
if {$step eq "repair"} {
    load_eco $block_dir/1_swap.odb
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # Nets that the repair changes fall back on global-route estimates.
    estimate_parasitics -global_routing
    foreach corner $timing_corners {
        read_spef -corner $corner $block_dir/1_swap_$corner.spef
    }
    report_corners 2_repair_before

    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    set_max_fanout $max_fanout [current_design]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -sequence size
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer}
    # Without -hold_missed_only, ends that meet the margin would be padded as well.
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    set changed [changed_cells $before]
    puts "cells changed by repair: [llength $changed]"
    if {[llength $changed] > 0} {
        legalize_cells $changed
        reroute_nets [changed_cells $before] $pins_before 2_repair
    } else {
        global_route -end_incremental
    }
    check_no_banned 2_repair

    check_macros
    check_supplies
    save_stage 2_repair
}

# FINISH
if {$step eq "finish"} {
    load_eco $block_dir/2_repair.odb
    fill_rows
    check_placement -verbose
    check_antennas -report_file $report_dir/8_antenna.rpt
    check_macros
    check_supplies
    check_no_banned final

    # Written before extraction, which drops the router's patches.
    write_db $block_dir/final.odb
    write_def $block_dir/final.def
    write_verilog -remove_cells $fill_cells $block_dir/final.v
    extract_with_openrcx $block_dir/final.def $kit_dir $block_dir/final [dict keys $extraction_corners]
    foreach corner $timing_corners {
        read_spef -corner $corner $block_dir/final_$corner.spef
    }
    report_corners 8_final
    report_design_area
}

# TIMING REPORT
# One mode a session, as SIGNOFF_MODE gives it, with the derived extraction rules.
if {$step eq "report"} {
    set stage $::env(ECO_STAGE)
    set mode $::env(SIGNOFF_MODE)
    load_eco $::env(ECO_DB)
    set filled 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            incr filled
        }
    }
    if {$filled == 0} {
        fill_rows
    }
    write_openrcx_spefs ${stage}_$mode $timing_corners
    foreach corner $timing_corners {
        read_spef -corner $corner $block_dir/${stage}_${mode}_$corner.spef
        file delete $block_dir/${stage}_${mode}_$corner.spef
    }
    report_corners ${stage}_$mode
    set channel [open $report_dir/${stage}_${mode}_summary.txt a]
    puts $channel "max_slew_violations [sta::max_slew_violation_count]"
    puts $channel "max_capacitance_violations [sta::max_capacitance_violation_count]"
    puts $channel "max_fanout_violations [sta::max_fanout_violation_count]"
    puts $channel "banned_cells [banned_count]"
    close $channel
}

# CHANGES AGAINST THE FROZEN DESIGN
# Swaps, and the moves that their legalization made, are counted apart. Every other added,
# removed, resized or moved cell counts against the limit. Macros must not move.
if {$step eq "count"} {
    load_eco $::env(ECO_DB)
    check_no_banned count
    set map [banned_cells]
    set base [dict create]
    set channel [open $block_dir/base_cells.tsv r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set base [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    set now [cell_states]
    set base_count 0
    set swapped [dict create]
    foreach kind {added removed resized moved swapped_moved} {
        set $kind 0
    }
    dict for {name state} $base {
        lassign $state master x y orientation
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            if {![dict exists $now $name] || [dict get $now $name] ne $state} {
                error "macro $name moved or removed"
            }
            continue
        }
        incr base_count
        if {![dict exists $now $name]} {
            incr removed
            continue
        }
        lassign [dict get $now $name] new_master new_x new_y new_orientation
        set is_swap [expr {[dict exists $map $master] && [dict get $map $master] eq $new_master}]
        if {$is_swap} {
            dict incr swapped "$master -> $new_master"
        }
        set has_moved [expr {[list $x $y $orientation] ne [list $new_x $new_y $new_orientation]}]
        if {$new_master ne $master && !$is_swap} {
            incr resized
        } elseif {$has_moved && $is_swap} {
            incr swapped_moved
        } elseif {$has_moved} {
            incr moved
        }
    }
    dict for {name state} $now {
        if {![dict exists $base $name]} {
            incr added
        }
    }
    set share [expr {double($added + $removed + $resized + $moved) / $base_count}]
    set channel [open $report_dir/eco_changes.txt w]
    dict for {pair count} $swapped {
        puts $channel "swapped $pair $count"
    }
    puts $channel "base_cells $base_count"
    foreach kind {added removed resized moved swapped_moved} {
        puts $channel "$kind [set $kind]"
    }
    puts $channel "changed_share_pct [format %.2f [expr {100 * $share}]]"
    close $channel
    puts [exec cat $report_dir/eco_changes.txt]
    if {$share > $change_limit} {
        error "changes other than swaps touch [format %.2f [expr {100 * $share}]]% of the cells, over [expr {100 * $change_limit}]%"
    }
}
