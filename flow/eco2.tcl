source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/scan.tcl
set_thread_count $::env(THREADS)
set step $::env(ECO2_STEP)
set kit_dir $::env(KIT_DIR)
set report_dir $block_dir/reports
file mkdir $report_dir
source [file dirname [info script]]/$design_top/eco2.tcl

# LOADING
# The updated kit's wire values are sourced after the platform's, which they replace.
proc load_eco2 {path} {
    global kit_dir signal_layers clock_layers padded_cells layer_adjustments
    read_corner_libraries
    read_db $path
    set ::clock_tree_built 1
    read_constraints_checked
    source $kit_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_placement_padding -masters $padded_cells -left 1 -right 1
    set_dont_use [dict keys [banned_cells]]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# BANNED CELLS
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
    expr {[$master getName] in $fill_cells || [$master getName] eq "sky130_fd_sc_hd__fill_1"
          || [$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        if {[is_fill $inst]} continue
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

proc read_states {path} {
    set states [dict create]
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set states [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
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
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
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

# A cell that keeps its master goes back to its place if repair moved it, so that only new
# and resized cells move.
proc restore_places {before} {
    set restored 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [is_fill $inst]} continue
        lassign [dict get $before $name] master x y orientation
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] eq $master && ($now_x != $x || $now_y != $y || [$inst getOrient] ne $orientation)} {
            $inst setOrient $orientation
            $inst setLocation $x $y
            incr restored
        }
    }
    puts "cells put back in place: $restored"
}

# LEGALIZATION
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

# WIRES OF CHANGED NETS
# Nets on changed cells and nets whose pins changed lose their wires. The end of the
# incremental global route brings their guides up to date, and the detailed route of the
# route step wires them again.
proc take_up_wires {cells pins_before label} {
    set block [block]
    set nets [dict create]
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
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
    puts "$label: [llength $cells] cells changed, [dict size $nets] nets changed, wires of $destroyed taken up"
    return [dict size $nets]
}

# PARASITICS BEFORE ROUTING
# Nets that the ECO left as they were keep the kit ECO's extracted parasitics, and the rest
# take global-route estimates, so that only the change is judged on estimates.
proc annotate_unchanged_nets {label} {
    global block_dir timing_corners
    set base [dict create]
    set channel [open $block_dir/base_nets.tsv r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set base [lindex $fields 0] [lindex $fields 1]
    }
    close $channel
    set changed {}
    set now [net_pins]
    dict for {name pins} $now {
        if {![dict exists $base $name] || [dict get $base $name] ne [join $pins]} {
            lappend changed $name
        }
    }
    set gone {}
    dict for {name pins} $base {
        if {![dict exists $now $name]} {
            lappend gone $name
        }
    }
    set list_path $block_dir/${label}_changed_nets.txt
    set channel [open $list_path w]
    puts $channel [join [concat $changed $gone] \n]
    close $channel
    puts "$label: [llength $changed] nets changed since the kit ECO, on estimates, and [llength $gone] gone"
    estimate_parasitics -global_routing
    foreach corner $timing_corners {
        set spef $block_dir/${label}_$corner.spef
        exec python3 scripts/filter_spef.py $::env(ECO2_BASE_SPEF_DIR)/final_$corner.spef $spef --drop $list_path
        read_spef -corner $corner $spef
        file delete $spef
    }
}

# DETAILED ROUTE AND ANTENNAS
# The router's own antenna cure may add a buf_1, which the updated kit bans, so it cures
# with metal bridges and the rest get diodes.
proc route_and_cure {label} {
    global report_dir top_layer antenna_diode antenna_margin
    detailed_route -output_drc $report_dir/${label}_route_drc.rpt -bottom_routing_layer met1 \
        -top_routing_layer $top_layer -or_seed 1 -verbose 1 -bridge_antennas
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
proc fill_rows {} {
    global padded_cells fill_cells
    fill_beside $padded_cells sky130_fd_sc_hd__fill_1
    filler_placement $fill_cells
    global_connect
}

proc remove_fill {} {
    set removed 0
    foreach inst [[block] getInsts] {
        if {[is_fill $inst] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# OpenRCX on a DEF of the design as it stands, with the derived rules, as sign-off extracts.
proc write_openrcx_spefs {name corners} {
    global block_dir kit_dir
    write_def $block_dir/${name}_extracted.def
    extract_with_openrcx $block_dir/${name}_extracted.def $kit_dir $block_dir/$name $corners
    file delete $block_dir/${name}_extracted.def
}

# SCAN SOURCES
# The chain link into a scan pin, traced back through the buffers, delay cells and inverter
# pairs that repair added.
proc is_buffer {inst} {
    regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|bufinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A flop's name, or port:NAME.
proc link_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# The net that a chain link starts from: a flop's Q, or the scan input after its buffers.
proc link_net {source} {
    set block [block]
    if {[string match port:* $source]} {
        set net [[$block findBTerm [string range $source 5 end]] getNet]
        while {[llength [$net getITerms]] == 1 && [is_buffer [[lindex [$net getITerms] 0] getInst]]} {
            set net [[output_pin [[lindex [$net getITerms] 0] getInst]] getNet]
        }
        return $net
    }
    set q [[$block findInst $source] findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${source}_scan_q"]
    }
    return [$q getNet]
}

# A net that nothing reads any more goes, with the buffers and inverters that drove it.
proc sweep_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![is_buffer $driver]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    sweep_unread $input
}

# A flop whose data comes, through buffers, from a port, a tie or a flop of another
# clock is the first stage of a synchronizer.
proc is_first_stage {inst clock} {
    set source [link_source [[$inst findITerm D] getNet]]
    if {$source eq "" || [string match port:* $source]} {
        return 1
    }
    set driver [[block] findInst $source]
    if {[string match *conb* [[$driver getMaster] getName]]} {
        return 1
    }
    set clock_pin [$driver findITerm CLK]
    expr {$clock_pin ne "NULL" && [clock_source $clock_pin] ne $clock}
}

# CHAIN ORDER
# A chain as it stands, traced back from its scan output to its scan input.
proc trace_chain {chain} {
    set block [block]
    set order {}
    set source [link_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$source ne "port:scan_in\[$chain\]"} {
        if {$source eq "" || [string match port:* $source] || [llength $order] > 10000} {
            error "chain $chain breaks after [llength $order] flops, at '$source'"
        }
        set order [linsert $order 0 $source]
        set source [link_source [[[$block findInst $source] findITerm SCD] getNet]]
    }
    return $order
}

# CHAIN CUT
# The released chains 1 to 7 taken as one sequence from west to east. Removed flops leave
# it, each new core_clk flop joins it after the nearest flop of the kit ECO, and the sequence
# is cut into chains of equal length within one flop, as the released rule cuts. No chain
# ends on a synchronizer's first stage. Only links that the new order changes are rewired.
proc recut_core_chains {core_chains base_order} {
    set block [block]
    set present [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq "core_clk"} {
            dict set present [$inst getName] $inst
        } elseif {$clock ne "coder_clk"} {
            error "[$inst getName]: clocked by '$clock', which no chain takes"
        }
    }
    set sequence {}
    set base_names [dict create]
    foreach name $base_order {
        dict set base_names $name 1
        if {[dict exists $present $name]} {
            lappend sequence $name
        }
    }
    puts "scan flops of the kit ECO kept: [llength $sequence] of [llength $base_order]"

    # Each new flop follows its nearest kept flop, nearer ones first.
    set followers [dict create]
    set added 0
    dict for {name inst} $present {
        if {[dict exists $base_names $name]} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach other $sequence {
            lassign [[dict get $present $other] getLocation] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        dict lappend followers $best [list $best_distance $name]
        incr added
    }
    set joined {}
    foreach name $sequence {
        lappend joined $name
        if {[dict exists $followers $name]} {
            foreach item [lsort -integer -index 0 [dict get $followers $name]] {
                lappend joined [lindex $item 1]
            }
        }
    }
    puts "scan flops joined: $added"

    set count [llength $joined]
    set relinked 0
    set lengths {}
    for {set chain 1} {$chain <= $core_chains} {incr chain} {
        set first [expr {($chain - 1) * $count / $core_chains}]
        set last [expr {$chain * $count / $core_chains - 1}]
        set order [lrange $joined $first $last]
        for {set turn 0} {[is_first_stage [$block findInst [lindex $order end]] core_clk]} {incr turn} {
            if {$turn >= [llength $order]} {
                error "every flop of chain $chain is a synchronizer's first stage"
            }
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        }
        set previous "port:scan_in\[$chain\]"
        foreach name $order {
            set scan_pin [[$block findInst $name] findITerm SCD]
            set old_net [$scan_pin getNet]
            if {$old_net eq "NULL" || [link_source $old_net] ne $previous} {
                if {$old_net ne "NULL"} {
                    $scan_pin disconnect
                    sweep_unread $old_net
                }
                $scan_pin connect [link_net $previous]
                incr relinked
            }
            set previous $name
        }
        relink_scan_out $chain $previous
        lappend lengths [llength $order]
        puts "scan chain $chain: [llength $order] flops, core_clk"
    }
    puts "scan links changed: $relinked"
    return [list $lengths $relinked]
}

# scan_out keeps its buffers and inverter pairs: the deepest of them that serves the port
# alone takes the new last flop. A buffer whose output also feeds logic is never moved, since
# repair may have shared a flop's buffer between the port and functional loads.
proc relink_scan_out {chain last} {
    set block [block]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {[link_source $net] eq $last} return
    set new_net [link_net $last]
    # The new link joins below the deepest cell that serves the pin alone with an even
    # number of inverters between it and the pin. Joined below the second cell of an
    # inverter pair whose first cell also fed logic, chain 2 came out inverted.
    set exclusive ""
    set inverters 0
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        if {[regexp {__(clk)?inv_} [[[$driver getInst] getMaster] getName]]} {
            incr inverters
        }
        if {$inverters % 2 == 0} {
            set exclusive [$driver getInst]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$exclusive eq ""} {
        set old_net [$bterm getNet]
        $bterm disconnect
        $bterm connect $new_net
        sweep_unread $old_net
    } else {
        set input [$exclusive findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $new_net
        sweep_unread $old_net
    }
    puts "scan_out\[$chain\] now after $last"
}

# CLOCK LEAVES
# Register and gate clock pins on each net of a clock tree.
proc clock_leaf_fanouts {} {
    set fanouts [dict create]
    foreach inst [[block] getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        dict incr fanouts [[$pin getNet] getName]
    }
    return $fanouts
}

# PATHS THROUGH THE NEW LOGIC
# Into the scaled samples (the multiply), into the gain (the bank select), and from the
# level banks, worst first.
proc report_new_paths {prefix corner} {
    foreach {name side pins} {
        scale max {u_filter.scaled_sample*/D}
        gain max {u_filter.pass_gain*/D}
        level max {u_config.g_bank*level*/D}
        new_hold min {u_filter.scaled_sample*/D u_filter.pass_gain*/D u_config.g_bank*level*/D}
    } {
        set ends [get_pins -quiet $pins]
        if {[llength $ends] == 0} {
            error "no pin matches $pins"
        }
        report_checks -path_delay $side -corner $corner -to $ends -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_${name}_$corner.rpt
    }
}

# BASE
# The kit ECO's cells, and its largest clock leaf, before any change, with its fill taken
# out so that the new cells find room.
if {$step eq "base"} {
    load_eco2 $::env(ECO2_START)
    set channel [open $block_dir/base_cells.tsv w]
    dict for {name state} [cell_states] {
        puts $channel [join [list $name {*}$state] \t]
    }
    close $channel
    set largest 0
    dict for {net fanout} [clock_leaf_fanouts] {
        set largest [expr {max($largest, $fanout)}]
    }
    set channel [open $block_dir/base_clock.txt w]
    puts $channel "largest_leaf_fanout $largest"
    close $channel
    set channel [open $block_dir/base_nets.tsv w]
    dict for {name pins} [net_pins] {
        puts $channel "$name\t[join $pins]"
    }
    close $channel
    set channel [open $block_dir/base_chains.txt w]
    for {set chain 1} {$chain <= $scan_core_chains} {incr chain} {
        puts $channel [trace_chain $chain]
    }
    close $channel
    puts "fill and decap removed: [remove_fill]"
    puts "largest clock leaf: $largest pins"
    save_stage 0_base
}

# SCAN
if {$step eq "scan"} {
    load_eco2 $block_dir/1_patch.odb
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    set base_order {}
    set channel [open $block_dir/base_chains.txt r]
    while {[gets $channel line] >= 0} {
        lappend base_order {*}$line
    }
    close $channel
    lassign [recut_core_chains $scan_core_chains $base_order] lengths relinked
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        error "core chains differ by $spread flops: $lengths"
    }
    set channel [open $report_dir/2_scan_chains.txt w]
    puts $channel "core_chain_lengths $lengths"
    puts $channel "links_changed $relinked"
    close $channel

    # SCAN INPUTS
    # A chain cut in mid-strip starts far from its pin on the west edge, and the pin then
    # drives the whole wire. The shift view's setup and hold arcs, tabled by the pin's slew,
    # missed that wire's delay by up to 31 ps against flat timing (scan_in[5] at ss), over the
    # timing view check's 20 ps. A buffer beside each pin takes the wire, and the repair
    # buffers it on from there.
    set block [block]
    set core [$block getCoreArea]
    set added {}
    for {set chain 1} {$chain <= $scan_core_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_in\[$chain\] has no net"
        }
        set box [$bterm getBBox]
        set x [expr {max([$box xMin], [$core xMin]) + [microns_to_dbu 5.0]}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set buffer [insert_buffer -buffer_cell $eco2_scan_in_buffer -net [[$bterm getNet] getName] \
            -location [list [dbu_to_microns $x] [dbu_to_microns $y]] \
            -buffer_name eco2_scan_in_$chain -net_name eco2_scan_in_${chain}_net]
        lappend added [get_full_name $buffer]
    }
    legalize_cells $added
    puts "scan inputs: [llength $added] buffers beside their pins"
    take_up_wires [changed_cells $before] $pins_before 2_scan
    global_route -end_incremental
    check_no_banned 2_scan
    save_stage 2_scan
}

# CLOCK
# Each new flop takes the nearest leaf among the siblings of the leaf that the patch gave it
# (leaf buffers on the same branch net, so the same gate and the same depth), as long as that
# leaf's buffer is near, it drives at most a few more clock pins than the tree's largest
# leaf did, and it takes only a few new flops: a leaf that went from 14 to 33 pins had made
# its registers the latest of the block at ss, 0.23 ns later than in the kit ECO.
# New flops that find no such leaf get new leaf buffers on that branch, each for the new
# flops around one of them. Leaves stretched to far flops broke the clock-pin slew limit at tt
# (326 ps against 150 on 446 pins) in the first layout.
proc leaf_driver {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    return [$driver getInst]
}

proc clock_pin_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

proc distance {a_x a_y b_x b_y} {
    expr {abs($a_x - $b_x) + abs($a_y - $b_y)}
}

if {$step eq "clock"} {
    load_eco2 $block_dir/2_scan.odb
    set base [read_states $block_dir/base_cells.tsv]
    set largest [lindex [exec cat $block_dir/base_clock.txt] 1]
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    set block [block]

    # New flops by the branch net above their leaf buffer.
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $base [$inst getName]]} continue
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set buffer [leaf_driver [$pin getNet]]
        if {$buffer eq ""} {
            error "[$inst getName]: its clock net has no driver"
        }
        # A flop straight on a gate's output stays there.
        if {![is_buffer $buffer]} continue
        dict lappend branches [[[$buffer findITerm A] getNet] getName] $pin
    }

    set added {}
    set branch_buffers {}
    set moved 0
    dict for {branch_name pins} $branches {
        set branch [$block findNet $branch_name]
        set leaves {}
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set leaf [$iterm getInst]
                lappend leaves [list $leaf [[output_pin $leaf] getNet]]
            }
        }

        # The new flops leave their leaves first, so that each is placed afresh.
        foreach pin $pins {
            $pin disconnect
        }
        set own_pins [dict create]
        foreach item $leaves {
            dict set own_pins [[lindex $item 1] getName] [clock_pin_count [lindex $item 1]]
        }
        set homeless {}
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] x y
            set best ""
            set best_distance 0
            foreach item $leaves {
                lassign $item leaf net
                if {[clock_pin_count $net] >= $largest + $eco2_clock_leaf_extra} continue
                if {[clock_pin_count $net] >= [dict get $own_pins [$net getName]] + $eco2_clock_leaf_growth} continue
                lassign [$leaf getLocation] leaf_x leaf_y
                set d [distance $x $y $leaf_x $leaf_y]
                if {$d > [microns_to_dbu $eco2_clock_leaf_reach]} continue
                if {$best eq "" || $d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
            if {$best eq ""} {
                lappend homeless $pin
            } else {
                $pin connect $best
                incr moved
            }
        }

        # Leaves of their own, each for a small group of flops near one another. They
        # hang, a few to each, on new branch buffers on the net above the branch's own, so
        # that the new flops sit as deep in the tree as their neighbours and the branch keeps
        # its load. New leaves on the branch itself had made the filter's registers on it 0.4 ns
        # later than the rest.
        # Where a delay cell drives the branch buffer alone, as under the filter gate's
        # copies, the new branch buffer takes a delay cell of its own on that cell's input,
        # and both stand beside it, so that the weak delay cell drives a short wire and the
        # branch buffer the long one. A second load on the delay cell had made every register
        # below it 0.14 ns later at ss, and the new flops 0.58 ns later than the earliest
        # register; with the branch buffer at the centre of its leaves, 300 um from the
        # delay cell, they were later still (0.83 ns on estimates).
        set leaf_parent $branch
        set branch_driver [leaf_driver $branch]
        set delay_cell ""
        if {$branch_driver ne "" && [is_buffer $branch_driver]} {
            set above [[$branch_driver findITerm A] getNet]
            set above_driver [leaf_driver $above]
            if {$above_driver ne "" && [string match *clkdlybuf* [[$above_driver getMaster] getName]] \
                    && [llength [$above getITerms]] == 2} {
                set delay_cell $above_driver
            }
        }
        set leaves_on_parent 0
        while {[llength $homeless] > 0} {
            if {$leaves_on_parent % $eco2_clock_branch_leaves == 0 && $branch_driver ne "" && [is_buffer $branch_driver]} {
                set index [llength $added]
                set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco2_clock_leaf_buffer] eco2_clock_branch_$index]
                set leaf_parent [odb::dbNet_create $block eco2_clock_branch_${index}_net]
                $leaf_parent setSigType CLOCK
                if {$delay_cell ne ""} {
                    set delay [odb::dbInst_create $block [$delay_cell getMaster] eco2_clock_delay_$index]
                    set delay_net [odb::dbNet_create $block eco2_clock_delay_${index}_net]
                    $delay_net setSigType CLOCK
                    [$delay findITerm A] connect [[$delay_cell findITerm A] getNet]
                    [output_pin $delay] connect $delay_net
                    [$branch_buffer findITerm A] connect $delay_net
                    lassign [$delay_cell getLocation] delay_x delay_y
                    $delay setLocation $delay_x $delay_y
                    $delay setPlacementStatus PLACED
                    lappend added [$delay getName]
                    puts "clock branch $branch_name: [$delay getName] beside [$delay_cell getName]"
                } else {
                    [$branch_buffer findITerm A] connect [[$branch_driver findITerm A] getNet]
                }
                [output_pin $branch_buffer] connect $leaf_parent
                set beside $branch_driver
                if {$delay_cell ne ""} {
                    set beside $delay_cell
                }
                lassign [$beside getLocation] beside_x beside_y
                $branch_buffer setLocation $beside_x $beside_y
                $branch_buffer setPlacementStatus PLACED
                lappend added [$branch_buffer getName]
                lappend branch_buffers $branch_buffer
                puts "clock branch $branch_name: [$branch_buffer getName] beside [$beside getName]"
            }
            incr leaves_on_parent
            set index [llength $added]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco2_clock_leaf_buffer] eco2_clock_leaf_$index]
            set output [odb::dbNet_create $block eco2_clock_leaf_${index}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $leaf_parent
            [output_pin $buffer] connect $output
            lassign [[[lindex $homeless 0] getInst] getLocation] seed_x seed_y
            set keyed {}
            foreach pin $homeless {
                lassign [[$pin getInst] getLocation] x y
                lappend keyed [list [distance $x $y $seed_x $seed_y] $pin]
            }
            set keyed [lsort -integer -index 0 $keyed]
            set taken {}
            set homeless {}
            foreach item $keyed {
                if {[llength $taken] < $eco2_clock_new_leaf_pins && [lindex $item 0] <= [microns_to_dbu $eco2_clock_leaf_reach]} {
                    lappend taken $item
                } else {
                    lappend homeless [lindex $item 1]
                }
            }
            set x 0
            set y 0
            foreach item $taken {
                set pin [lindex $item 1]
                $pin connect $output
                lassign [[$pin getInst] getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
            }
            $buffer setLocation [expr {$x / [llength $taken]}] [expr {$y / [llength $taken]}]
            $buffer setPlacementStatus PLACED
            lappend added [$buffer getName]
            puts "clock branch $branch_name: [$buffer getName] takes [llength $taken] new flops"
        }
    }
    global_connect
    if {[llength $added] > 0} {
        legalize_cells $added
    }
    set worst 0
    dict for {name fanout} [clock_leaf_fanouts] {
        set worst [expr {max($worst, $fanout)}]
    }
    puts "clock: $moved new flops on existing leaves, [llength $added] clock buffers added, largest leaf $worst pins (kit ECO $largest)"

    # Insertion of every core_clk register at ss on placement estimates, against the limit of
    # the clock arrival check.
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock: core_clk insertion at ss on estimates %.3f to %.3f ns, spread %.3f ns" \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    # The same for the registers below each new branch buffer.
    set arrival_of [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        dict set arrival_of [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
    }
    foreach branch_buffer $branch_buffers {
        set branch_arrivals {}
        foreach leaf_iterm [[[output_pin $branch_buffer] getNet] getITerms] {
            if {![$leaf_iterm isInputSignal]} continue
            foreach flop_iterm [[[output_pin [$leaf_iterm getInst]] getNet] getITerms] {
                set key [string map {\\ {}} "[[$flop_iterm getInst] getName]/CLK"]
                if {[dict exists $arrival_of $key]} {
                    lappend branch_arrivals [dict get $arrival_of $key]
                }
            }
        }
        set branch_arrivals [lsort -real $branch_arrivals]
        puts [format "clock: %s on estimates %.3f to %.3f ns at %d registers" [$branch_buffer getName] \
            [lindex $branch_arrivals 0] [lindex $branch_arrivals end] [llength $branch_arrivals]]
    }
    if {$worst > $largest + $eco2_clock_leaf_extra} {
        error "a clock leaf drives $worst pins, over the kit ECO's largest of $largest and $eco2_clock_leaf_extra more"
    }
    take_up_wires [changed_cells $before] $pins_before 3_clock
    global_route -end_incremental
    check_no_banned 3_clock
    save_stage 3_clock
}

# REPAIR BEFORE ROUTING
# Design rules, setup and hold in functional mode, on estimates for the changed nets, before
# any detailed route, so that the new logic is judged where it is cheap to change.
if {$step eq "repair"} {
    set ::env(SIGNOFF_MODE) func
    load_eco2 $block_dir/3_clock.odb
    annotate_unchanged_nets 4_repair_before
    report_corners 4_repair_before
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    set_max_fanout $max_fanout [current_design]
    repair_design -slew_margin $eco2_design_rule_margin -cap_margin $eco2_design_rule_margin
    repair_timing -setup -setup_margin $eco2_placed_setup_margin -sequence size
    repair_timing -setup -setup_margin $eco2_placed_setup_margin -sequence {size buffer} \
        -skip_buffer_removal -skip_gate_cloning -skip_remap
    repair_timing -hold -hold_margin $eco2_placed_hold_margin -hold_missed_only
    restore_places $before
    set changed [changed_cells $before]
    puts "cells changed by repair: [llength $changed]"
    if {[llength $changed] > 0} {
        legalize_cells $changed
    }
    take_up_wires [changed_cells $before] $pins_before 4_repair
    global_route -end_incremental
    annotate_unchanged_nets 4_repair
    report_corners 4_repair
    foreach corner $timing_corners {
        report_new_paths $report_dir/4_repair $corner
    }
    check_no_banned 4_repair
    check_macros
    check_supplies
    save_stage 4_repair
}

# HOLD IN SHIFT MODE
# The changed chain links are timed only with the scan enable high.
if {$step eq "shift"} {
    set ::env(SIGNOFF_MODE) shift
    load_eco2 $block_dir/4_repair.odb
    annotate_unchanged_nets 4_shift_before
    report_corners 4_shift_before
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco2_placed_hold_margin -hold_missed_only
    restore_places $before
    set changed [changed_cells $before]
    puts "cells changed by the shift hold repair: [llength $changed]"
    if {[llength $changed] > 0} {
        legalize_cells $changed
    }
    take_up_wires [changed_cells $before] $pins_before 4_shift
    global_route -end_incremental
    annotate_unchanged_nets 4_shift
    report_corners 4_shift
    check_no_banned 4_shift
    save_stage 4_shift
}

# DETAILED ROUTE
if {$step eq "route"} {
    load_eco2 $block_dir/4_shift.odb
    route_and_cure 5_route
    check_no_banned 5_route
    save_stage 5_route
    fill_rows
    write_openrcx_spefs 5_route $timing_corners
}

# CLOCK TRIM
# The new leaves on the routed layout, against the range of the kept registers' core_clk
# arrivals on OpenRCX at every corner. A new leaf whose registers come early takes a delay
# cell at its own input, beside its buffer. A new register that comes late joins an earlier
# leaf of its own branch with room, by the clock step's rule, since the new leaves are already
# clkbuf_16 and no kept clock cell may change. Only the changed nets are routed again.
set arrival_script [file normalize [file dirname [info script]]/clock_arrivals.tcl]
proc measure_arrivals {name} {
    global block_dir fill_cells extraction_corners kit_dir
    fill_rows
    write_openrcx_spefs $name [dict keys $extraction_corners]
    remove_fill
    write_verilog -remove_cells $fill_cells $block_dir/${name}_arrivals.v
    set arrivals [dict create]
    foreach corner [dict keys $extraction_corners] {
        set ::env(ARRIVAL_LIB) $::env(KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
        set ::env(ARRIVAL_NETLIST) $block_dir/${name}_arrivals.v
        set ::env(ARRIVAL_SPEF) $block_dir/${name}_$corner.spef
        set ::env(ARRIVAL_TABLE) $block_dir/${name}_arrivals_$corner.tsv
        exec sta -no_splash -exit $::arrival_script 2>@1
        set table [dict create]
        set channel [open $::env(ARRIVAL_TABLE) r]
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] pin arrival
            dict set table [string range [string map {\\ {}} $pin] 0 end-4] $arrival
        }
        close $channel
        if {[dict size $table] == 0} {
            error "$name: no core_clk register arrival at $corner"
        }
        dict set arrivals $corner $table
    }
    file delete $block_dir/${name}_arrivals.v
    return $arrivals
}

# Earliest and latest arrival of the kept registers, and of all, at one corner.
proc arrival_ranges {table base} {
    set kept {}
    set all {}
    dict for {name arrival} $table {
        lappend all $arrival
        if {[dict exists $base $name]} {
            lappend kept $arrival
        }
    }
    set kept [lsort -real $kept]
    set all [lsort -real $all]
    list [lindex $kept 0] [lindex $kept end] [lindex $all 0] [lindex $all end]
}

proc report_arrivals {label arrivals base} {
    global report_dir
    set channel [open $report_dir/${label}_arrivals.txt w]
    dict for {corner table} $arrivals {
        lassign [arrival_ranges $table $base] kept_low kept_high low high
        set line [format "%s %s: kept registers %.3f to %.3f ns, all %.3f to %.3f ns, spread %.3f ns" \
            $label $corner $kept_low $kept_high $low $high [expr {$high - $low}]]
        puts $line
        puts $channel $line
    }
    close $channel
}

# The registers on a clock net, by name as the timer writes it, without escapes.
proc clock_net_registers {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend names [string map {\\ {}} [[$iterm getInst] getName]]
        }
    }
    return $names
}

if {$step eq "trim"} {
    load_eco2 $block_dir/5_route.odb
    set base [dict create]
    dict for {name state} [read_states $block_dir/base_cells.tsv] {
        dict set base [string map {\\ {}} $name] $state
    }
    set largest [lindex [exec cat $block_dir/base_clock.txt] 1]
    set block [block]
    set before_arrivals [measure_arrivals 6_trim_before]
    report_arrivals 6_trim_before $before_arrivals $base
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental

    # EARLY LEAVES
    set delayed 0
    set added {}
    foreach buffer [$block getInsts] {
        if {![string match eco2_clock_leaf_* [$buffer getName]]} continue
        set leaf [[output_pin $buffer] getNet]
        set registers [clock_net_registers $leaf]
        set early 0.0
        dict for {corner table} $before_arrivals {
            set kept_low [lindex [arrival_ranges $table $base] 0]
            foreach name $registers {
                if {[dict exists $table $name]} {
                    set early [expr {max($early, $kept_low - [dict get $table $name])}]
                }
            }
        }
        if {$early <= $eco2_trim_tolerance} continue
        set input [$buffer findITerm A]
        set parent [$input getNet]
        set index [llength $added]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $eco2_trim_delay_cell] eco2_clock_trim_$index]
        set delay_net [odb::dbNet_create $block eco2_clock_trim_${index}_net]
        $delay_net setSigType CLOCK
        $input disconnect
        [$delay findITerm A] connect $parent
        [output_pin $delay] connect $delay_net
        $input connect $delay_net
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend added [$delay getName]
        incr delayed
        puts [format "clock trim: %s takes %s, %d registers up to %.3f ns before the kept registers" \
            [$buffer getName] [$delay getName] [llength $registers] $early]
    }

    # LATE REGISTERS
    # A late register leaves its new leaf for the sibling leaf, on the same branch net, whose
    # registers come inside the kept range at every corner, nearest first, within the clock
    # step's reach and room. A leaf left with no register goes.
    set joined 0
    set emptied 0
    foreach buffer [$block getInsts] {
        if {![string match eco2_clock_leaf_* [$buffer getName]]} continue
        set leaf [[output_pin $buffer] getNet]
        foreach pin [$leaf getITerms] {
            if {[[$pin getMTerm] getName] ne "CLK"} continue
            set register [$pin getInst]
            set name [string map {\\ {}} [$register getName]]
            set late 0.0
            dict for {corner table} $before_arrivals {
                set kept_high [lindex [arrival_ranges $table $base] 1]
                if {[dict exists $table $name]} {
                    set late [expr {max($late, [dict get $table $name] - $kept_high)}]
                }
            }
            if {$late <= $eco2_trim_tolerance} continue
            lassign [$register getLocation] x y
            set parent [[$buffer findITerm A] getNet]
            set best ""
            set best_distance 0
            foreach iterm [$parent getITerms] {
                if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]] || [$iterm getInst] eq $buffer} continue
                set sibling [[output_pin [$iterm getInst]] getNet]
                set sibling_registers [clock_net_registers $sibling]
                if {[llength $sibling_registers] == 0} continue
                if {[clock_pin_count $sibling] >= $largest + $eco2_clock_leaf_extra} continue
                set inside 1
                dict for {corner table} $before_arrivals {
                    lassign [arrival_ranges $table $base] kept_low kept_high
                    foreach other $sibling_registers {
                        if {![dict exists $table $other]} continue
                        set arrival [dict get $table $other]
                        if {$arrival < $kept_low || $arrival > $kept_high} {
                            set inside 0
                        }
                    }
                }
                if {!$inside} continue
                lassign [[$iterm getInst] getLocation] leaf_x leaf_y
                set d [distance $x $y $leaf_x $leaf_y]
                if {$d > [microns_to_dbu $eco2_clock_leaf_reach]} continue
                if {$best eq "" || $d < $best_distance} {
                    set best $sibling
                    set best_distance $d
                }
            }
            if {$best eq ""} {
                puts [format "clock trim: %s, %.3f ns after the kept registers, finds no earlier leaf" $name $late]
                continue
            }
            $pin disconnect
            $pin connect $best
            incr joined
            puts [format "clock trim: %s, %.3f ns after the kept registers, joins %s" $name $late [$best getName]]
        }
        if {[llength [clock_net_registers $leaf]] == 0} {
            odb::dbNet_destroy $leaf
            odb::dbInst_destroy $buffer
            incr emptied
        }
    }
    puts "clock trim: $delayed leaves delayed, $joined registers joined earlier leaves, $emptied leaves removed"

    global_connect
    if {[llength $added] > 0} {
        legalize_cells $added
    }
    take_up_wires [changed_cells $before] $pins_before 6_trim
    global_route -end_incremental
    route_and_cure 6_trim
    check_no_banned 6_trim
    save_stage 6_trim

    set after_arrivals [measure_arrivals 6_trim]
    report_arrivals 6_trim $after_arrivals $base
    dict for {corner table} $after_arrivals {
        lassign [arrival_ranges $table $base] kept_low kept_high low high
        if {$high - $low > $eco2_trim_spread_limit} {
            error [format "clock trim: core_clk arrivals spread over %.3f ns at %s, over %.3f ns" \
                [expr {$high - $low}] $corner $eco2_trim_spread_limit]
        }
    }
}

# REPAIR ON THE ROUTED DATABASE
# The last violations, on extracted wires, as the kit ECO's repair does.
if {$step eq "eco"} {
    load_eco2 $block_dir/6_trim.odb
    estimate_parasitics -global_routing
    foreach corner $timing_corners {
        read_spef -corner $corner $block_dir/6_trim_$corner.spef
    }
    report_corners 7_eco_before
    set before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    set_max_fanout $max_fanout [current_design]
    repair_design -slew_margin $eco2_design_rule_margin -cap_margin $eco2_design_rule_margin
    repair_timing -setup -setup_margin $eco2_routed_setup_margin -sequence size
    repair_timing -setup -setup_margin $eco2_routed_setup_margin -sequence {size buffer} \
        -skip_buffer_removal -skip_gate_cloning -skip_remap
    repair_timing -hold -hold_margin $eco2_routed_hold_margin -hold_missed_only
    restore_places $before
    set changed [changed_cells $before]
    puts "cells changed by the routed repair: [llength $changed]"
    if {[llength $changed] > 0} {
        legalize_cells $changed
        take_up_wires [changed_cells $before] $pins_before 7_eco
        global_route -end_incremental
        route_and_cure 7_eco
    } else {
        global_route -end_incremental
    }
    check_no_banned 7_eco
    check_macros
    check_supplies
    save_stage 7_eco
}

# FINISH
if {$step eq "finish"} {
    load_eco2 $block_dir/7_eco.odb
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
# One mode a session, as SIGNOFF_MODE gives it, on the updated kit's extraction rules.
if {$step eq "report"} {
    set stage $::env(ECO2_STAGE)
    set mode $::env(SIGNOFF_MODE)
    load_eco2 $::env(ECO2_DB)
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
    # The kit ECO's database has no new logic to report.
    if {$stage ne "0_base"} {
        foreach corner $timing_corners {
            report_new_paths $report_dir/${stage}_${mode} $corner
        }
    }
}

# CHANGES AGAINST THE KIT ECO
# Every added, removed, resized and moved cell, by the kit ECO's cell list. Added, removed and
# resized cells count against the bound, and a cell that keeps its name and master must keep
# its place.
if {$step eq "count"} {
    load_eco2 $::env(ECO2_DB)
    check_no_banned count
    set base [read_states $block_dir/base_cells.tsv]
    set now [cell_states]
    foreach kind {added removed resized resized_moved moved} {
        set $kind 0
    }
    set moved_names {}
    dict for {name state} $base {
        lassign $state master x y orientation
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            if {![dict exists $now $name] || [dict get $now $name] ne $state} {
                error "macro $name moved or removed"
            }
            continue
        }
        if {![dict exists $now $name]} {
            incr removed
            continue
        }
        lassign [dict get $now $name] new_master new_x new_y new_orientation
        set has_moved [expr {[list $x $y $orientation] ne [list $new_x $new_y $new_orientation]}]
        if {$new_master ne $master} {
            incr resized
            if {$has_moved} {
                incr resized_moved
            }
        } elseif {$has_moved} {
            incr moved
            lappend moved_names $name
        }
    }
    set added_masters [dict create]
    dict for {name state} $now {
        if {![dict exists $base $name]} {
            incr added
            dict incr added_masters [lindex $state 0]
        }
    }
    set base_count [expr {[dict size $base] - [llength [macro_insts]]}]
    set share [expr {double($added + $removed + $resized) / $base_count}]
    set label [expr {[info exists ::env(ECO2_COUNT_LABEL)] ? $::env(ECO2_COUNT_LABEL) : "eco2"}]
    set channel [open $report_dir/${label}_changes.txt w]
    puts $channel "base_cells $base_count"
    foreach kind {added removed resized resized_moved moved} {
        puts $channel "$kind [set $kind]"
    }
    puts $channel "changed_share_pct [format %.2f [expr {100 * $share}]]"
    foreach master [lsort [dict keys $added_masters]] {
        puts $channel "added_master $master [dict get $added_masters $master]"
    }
    close $channel
    puts [exec cat $report_dir/${label}_changes.txt]
    if {$moved > 0} {
        error "$moved unchanged cells moved: [join [lrange $moved_names 0 9] {, }]"
    }
    if {$share > $eco2_change_limit} {
        error "added, removed and resized cells are [format %.2f [expr {100 * $share}]]% of the kit ECO's, over [expr {100 * $eco2_change_limit}]%"
    }
}
