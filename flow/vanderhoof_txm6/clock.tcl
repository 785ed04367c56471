# CORE CLOCK SETTINGS
set clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
set clock_spine_cell sky130_fd_sc_hd__clkbuf_16
set clock_region_cell sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_macro_cell sky130_fd_sc_hd__clkbuf_8
set clock_region_count 8        ;# stretches of the strip
set clock_clone_least 24        ;# fewer loads of a gate in a stretch join the nearest copy
set clock_group_most 600        ;# larger groups are halved until no part holds more
set clock_group_span 600.0      ;# or spans more, in microns
set clock_run_repeaters 0       ;# repeaters on the run from the pin to the hub
set clock_tree_options {-max_slew 0.20}  ;# ns at ss for the local trees, under the 135 ps at tt that R11 keeps
set clock_spine_count 4         ;# spine drivers at the hub, each for two stretches

# GEOMETRY
# The trunk runs along the centre band between the two macro rows.
proc clock_band_y {} {
    set die [[block] getDieArea]
    set centre [expr {([$die yMin] + [$die yMax]) / 2}]
    set south_top [$die yMin]
    set north_bottom [$die yMax]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        if {[$box yMin] < $centre} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
    expr {($south_top + $north_bottom) / 2}
}

proc clock_region_of {x} {
    global clock_region_count
    set core [[block] getCoreArea]
    set width [expr {double([$core dx]) / $clock_region_count}]
    expr {max(0, min($clock_region_count - 1, int(($x - [$core xMin]) / $width)))}
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_centre $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]
}

# A new cell at x y, moved onto the rows by the legalizer later.
proc clock_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [block] $master $name]
    set half [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {$x - $half}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Loads of one net, by stretch. Each SRAM clock pin and the gates behind the net form
# groups of their own, since their branches are far shorter than a register tree. Of the
# registers, a stretch with few gives them to the nearest stretch that keeps a group, and
# a large group is halved until it fits one local tree. Groups are named by stretch and
# part, with m for an SRAM pin and g for gates.
proc clock_groups {loads band_y} {
    global clock_clone_least
    set result [dict create]
    set groups [dict create]
    set macro_count 0
    foreach iterm $loads {
        set region [clock_region_of [lindex [iterm_centre $iterm] 0]]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            dict set result ${region}_m$macro_count [list $iterm]
            incr macro_count
        } elseif {[string match *sdlclkp* [$master getName]]} {
            dict lappend gates $region $iterm
        } else {
            dict lappend groups $region $iterm
        }
    }
    if {[info exists gates]} {
        set members [concat {*}[dict values $gates]]
        set region [clock_region_of [lindex [clock_centroid $members] 0]]
        dict set result ${region}_g $members
    }
    if {[dict size $groups] == 0} {
        return $result
    }
    set kept [dict keys [dict filter $groups script {region members} {expr {[llength $members] >= $clock_clone_least}}]]
    if {[llength $kept] == 0} {
        set sizes [dict map {region members} $groups {llength $members}]
        set kept [list [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]]
    }
    set joined [dict create]
    dict for {region members} $groups {
        set nearest [lindex $kept 0]
        foreach candidate $kept {
            if {abs($candidate - $region) < abs($nearest - $region)} {
                set nearest $candidate
            }
        }
        dict lappend joined $nearest {*}$members
    }
    dict for {region members} $joined {
        set part 0
        foreach piece [clock_split $members] {
            dict set result ${region}_$part $piece
            incr part
        }
    }
    return $result
}

# Splits a group across its longer side until each part fits one local tree: a group with
# too many loads at its middle, a group that spans too far at the widest gap between its
# loads. No part is left with fewer than clock_clone_least loads.
proc clock_split {members} {
    global clock_group_most clock_group_span clock_clone_least
    set count [llength $members]
    set xs {}
    set ys {}
    foreach iterm $members {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [dbu_to_microns [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]]
    if {$count < 2 * $clock_clone_least || ($count <= $clock_group_most && $span <= $clock_group_span)} {
        return [list $members]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach iterm $members {
        lappend keyed [list [lindex [iterm_centre $iterm] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    if {$count > $clock_group_most} {
        set cut [expr {$count / 2}]
    } else {
        set cut 0
        set widest 0
        for {set index $clock_clone_least} {$index <= $count - $clock_clone_least} {incr index} {
            set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        if {$cut == 0} {
            return [list $members]
        }
    }
    set low [lmap pair [lrange $keyed 0 [expr {$cut - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $keyed $cut end] {lindex $pair 1}]
    concat [clock_split $low] [clock_split $high]
}

# Gates stand on the centre band, or at most this far from it towards their loads, so the
# spine reaches them with short stubs.
set clock_gate_reach 20.0
proc clock_gate_y {y band_y} {
    global clock_gate_reach
    set reach [microns_to_dbu $clock_gate_reach]
    expr {max($band_y - $reach, min($band_y + $reach, $y))}
}

proc clock_spine_of {group} {
    global clock_region_count clock_spine_count
    expr {[lindex [split $group _] 0] * $clock_spine_count / $clock_region_count}
}

# STRUCTURE
# Builds the run, the spines, the gate copies and the root buffers, and returns the nets on
# which the tree builder makes the local trees.
proc build_clock_structure {} {
    global clock_trunk_cell clock_spine_cell clock_region_cell clock_gate_cell clock_macro_cell
    global clock_run_repeaters

    # CORE CLOCK LOADS
    set block [block]
    set core_clock_net [[$block findBTerm core_clk] getNet]
    set band_y [clock_band_y]
    set core_area [$block getCoreArea]
    set clock_tree_nets {}
    set spine_loads [dict create]
    set macro_drivers 0
    set run_loads {}

    # GATES
    # Each unit gate on the pin's net is copied into every group of its loads, and each copy
    # stands on the centre band at the middle of its group. The RTL gate serves the largest
    # group. The copies share its enable and test enable, so every copy passes the same edges.
    set top_gates {}
    foreach iterm [clock_loads $core_clock_net] {
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend top_gates $inst
        }
    }
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    foreach gate $top_gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set groups [clock_groups [clock_loads $gated_net] $band_y]
        set sizes [dict map {region members} $groups {llength $members}]
        set home [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]
        $gate swapMaster $gate_master
        dict for {region members} $groups {
            lassign [clock_centroid $members] x y
            set y [clock_gate_y $y $band_y]
            if {$region eq $home} {
                set copy $gate
                $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
                $copy setPlacementStatus PLACED
                set net $gated_net
            } else {
                set name "[$gate getName]_copy$region"
                set copy [clock_cell $clock_gate_cell $name $x $y]
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [clock_net "[$gated_net getName]_copy$region"]
                [$copy findITerm GCLK] connect $net
                clock_move_loads $members $net
            }
            if {[string match *_g $region]} {
                lappend run_loads [$copy findITerm CLK]
            } else {
                dict lappend spine_loads [clock_spine_of $region] [$copy findITerm CLK]
            }
            if {[string match *_m* $region]} {
                # An SRAM clock pin gets a buffer on the band beside its gate, which drives the
                # wire to the pin, so a delay behind the gate sees a light load.
                lassign [iterm_centre [lindex $members 0]] pin_x pin_y
                incr macro_drivers
                set driver [clock_cell $clock_macro_cell clock_macro_driver_$macro_drivers $pin_x $y]
                set pin_net [clock_net clock_macro_$macro_drivers]
                [$driver findITerm A] connect $net
                [$driver findITerm X] connect $pin_net
                clock_move_loads $members $pin_net
            } else {
                lappend clock_tree_nets [$net getName]
            }
            puts [format "clock gate %s: group %s, %d loads" [$copy getName] $region [llength $members]]
        }
    }

    # UNGATED REGISTERS
    # Registers on the pin's net get a buffer in each stretch, in the place of a gate, so
    # their branches have as many stages as the gated ones.
    set ungated {}
    foreach iterm [clock_loads $core_clock_net] {
        if {![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend ungated $iterm
        }
    }
    dict for {region members} [clock_groups $ungated $band_y] {
        lassign [clock_centroid $members] x y
        set buffer [clock_cell $clock_region_cell clock_ungated_driver_$region $x $y]
        set net [clock_net clock_ungated_$region]
        [$buffer findITerm X] connect $net
        clock_move_loads $members $net
        dict lappend spine_loads [clock_spine_of $region] [$buffer findITerm A]
        lappend clock_tree_nets [$net getName]
        puts [format "clock ungated registers: group %s, %d loads" $region [llength $members]]
    }

    # SPINES
    # Each pair of stretches has a spine driver at the hub in the middle of the strip, which
    # drives a lead along the band to its stretches and the copies and buffers that tap it.
    set hub_x [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
    set hub_net [clock_net clock_hub]
    dict for {spine loads} $spine_loads {
        set driver [clock_cell $clock_spine_cell clock_spine_driver_$spine $hub_x $band_y]
        set net [clock_net clock_spine_$spine]
        [$driver findITerm X] connect $net
        [$driver findITerm A] connect $hub_net
        clock_move_loads $loads $net
        puts [format "clock spine %d: %d loads" $spine [llength $loads]]
    }

    # A gate that only drives gates has two gates on every branch, so it takes the run
    # itself, one stage ahead of the spines.
    clock_move_loads $run_loads $hub_net

    # RUN FROM THE PIN
    # A buffer beside the pin drives the run along the centre band to the hub. Repeaters, where
    # set, stand evenly along it with the last at the hub.
    set pin_box [[$block findBTerm core_clk] getBBox]
    set previous_net $core_clock_net
    set run_stages [expr {$clock_run_repeaters + 1}]
    for {set stage 0} {$stage < $run_stages} {incr stage} {
        if {$stage == 0} {
            set x [expr {[$core_area xMin] + [microns_to_dbu 2.0]}]
            set y [$pin_box yMin]
        } else {
            set x [expr {int([$core_area xMin] + ($hub_x - [$core_area xMin]) * double($stage) / ($run_stages - 1))}]
            set y $band_y
        }
        set buffer [clock_cell $clock_trunk_cell clock_run_driver_$stage $x $y]
        [$buffer findITerm A] connect $previous_net
        if {$stage == $run_stages - 1} {
            set next_net $hub_net
        } else {
            set next_net [clock_net clock_run_$stage]
        }
        [$buffer findITerm X] connect $next_net
        set previous_net $next_net
    }

    # Gates behind the unit gates keep their place and get a tree of their own.
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]] && [lsearch -exact $top_gates $inst] < 0} {
            set net [[$inst findITerm GCLK] getNet]
            if {[lsearch -exact $clock_tree_nets [$net getName]] < 0} {
                lappend clock_tree_nets [$net getName]
            }
        }
    }

    # The trunk keeps its cells and places through the repairs.
    set_dont_touch [get_cells {clock_run_driver_* clock_spine_driver_*}]
    global_connect
    lappend clock_tree_nets coder_clk
    return $clock_tree_nets
}

# BALANCE
# The trees below the spines differ in depth. Each root whose latest register is early
# gets the delay cell that comes nearest its gap to the latest root, round by round, and a
# cell that overshoots is taken out and not tried again there. Behind a gate the delay
# switches only while its unit works, so it goes there unless the gate drives registers
# directly. A buffer root takes it in front, where its load is one pin. Delays are the slow
# corner's for a light load.
set clock_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.00
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.62
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.50
    sky130_fd_sc_hd__clkbuf_2 0.33
    sky130_fd_sc_hd__clkbuf_4 0.28
}
# On OpenRCX's extraction the roots that a tolerance of 0.10 ns left early put core_clk's
# arrivals 0.502 ns apart at ss, over the clock arrival check's 0.5 ns, with the earliest
# registers in the configuration banks.
set clock_balance_tolerance 0.05
set clock_balance_limit 0.30    ;# ns between the earliest and latest root after global route

# Arrivals are judged on wires foretold from the slow corner's extraction rules of the
# block's kit, as sign-off extracts them. The placement estimate alone put the spines
# 0.45 ns late and left the balanced roots 1 ns apart once extracted.
set clock_balance_rules $::env(RULES_DIR)/rules.openrcx.sky130A.max.calibre

proc clock_root_of {iterm} {
    set current $iterm
    for {set guard 0} {$guard < 64} {incr guard} {
        set net [$current getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach candidate [$driver getITerms] {
            if {[$candidate getIoType] eq "INPUT" && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        if {[regexp {^clock_(spine_[0-9]+|hub)$} [[$input getNet] getName]]} {
            return $input
        }
        set current $input
    }
    return ""
}

# A delay cell behind a root must drive clock buffers only, never a register or SRAM pin,
# whose edge it would slow.
proc clock_drives_buffers_only {net} {
    foreach iterm [clock_loads $net] {
        if {![string match *buf* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc clock_root_latest {} {
    set block [block]
    set latest [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set root [clock_root_of [$block findITerm [get_full_name $pin]]]
        if {$root eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        set key [[$root getInst] getName]/[[$root getMTerm] getName]
        if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
            dict set latest $key $arrival
        }
    }
    return $latest
}

# A delay cell that overshoots is taken out again: its loads go back to its input net.
proc clock_remove_delay {name} {
    set block [block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [clock_loads $output]
    odb::dbInst_destroy $inst
    clock_move_loads $loads $input
    odb::dbNet_destroy $output
}

# TRIM ON ROUTED WIRES
# The balance on the placement's forecast can leave delay cells on a root that the routed
# wires show it does not need, and adding cells only raises the other roots to it. So each
# root that ends later than the latest root would without its own delay cells gives up
# delay, largest cell first: the cell is taken out, or swapped for a shorter one of the
# balance's list, whichever brings the root nearest that root, where that is nearer than
# leaving it. A cell's delay is measured across its pins, and a shorter cell's is scaled
# from the list by the same ratio.
proc clock_delay_chain {key} {
    set block [block]
    set inst [[$block findITerm $key] getInst]
    set chain {}
    if {![string match clock_delay* [$inst getName]]} {
        set output [clock_output_of $inst]
        set loads [clock_loads [$output getNet]]
        if {[llength $loads] != 1} {
            return {}
        }
        set inst [[lindex $loads 0] getInst]
    }
    while {[string match clock_delay* [$inst getName]]} {
        lappend chain [$inst getName]
        set loads [clock_loads [[clock_output_of $inst] getNet]]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
    }
    return $chain
}

proc trim_clock_delays {wires} {
    global clock_balance_tolerance clock_balance_rules clock_delay_cells
    set block [block]
    set_extraction_rules_file $clock_balance_rules
    estimate_parasitics -$wires
    set latest [clock_root_latest]
    set chains [dict create]
    set bases {}
    dict for {key arrival} $latest {
        set cells {}
        set spare 0.0
        foreach name [clock_delay_chain $key] {
            set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            lappend cells [list $name $delay]
            set spare [expr {$spare + $delay}]
        }
        dict set chains $key $cells
        lappend bases [expr {$arrival - $spare}]
    }
    set target [lindex [lsort -real $bases] end]

    set removed {}
    set swapped {}
    dict for {key cells} $chains {
        set excess [expr {[dict get $latest $key] - $target}]
        foreach cell [lsort -real -decreasing -index 1 $cells] {
            if {$excess <= $clock_balance_tolerance} break
            lassign $cell name delay
            set master [[[$block findInst $name] getMaster] getName]
            set listed [dict get $clock_delay_cells $master]
            set best [list "" $delay]
            foreach {candidate candidate_delay} $clock_delay_cells {
                if {$candidate_delay >= $listed} continue
                set saving [expr {($listed - $candidate_delay) * $delay / $listed}]
                if {abs($excess - $saving) < abs($excess - [lindex $best 1])} {
                    set best [list $candidate $saving]
                }
            }
            lassign $best replacement saving
            if {abs($excess - $saving) >= $excess} continue
            if {$replacement eq ""} {
                lappend removed $name
            } else {
                lappend swapped $name $replacement
            }
            puts [format "clock trim: root %s %.3f ns late, %s (%s, %.3f ns) %s" $key $excess $name $master $delay \
                [expr {$replacement eq "" ? "taken out" : "swapped for $replacement"}]]
            set excess [expr {$excess - $saving}]
        }
    }
    set held [get_cells -quiet clock_delay*]
    if {[llength $held] > 0} {
        unset_dont_touch $held
    }
    foreach name $removed {
        clock_remove_delay $name
    }
    foreach {name replacement} $swapped {
        replace_cell $name $replacement
    }
    puts [format "clock trim on %s wires: roots without their delay cells end by %.3f ns, %d delay cells taken out, %d swapped" \
        $wires $target [llength $removed] [expr {[llength $swapped] / 2}]]
}

# One balance on the given wires, placement or global_routing, of at most the given rounds.
# Cells that overshoot are taken out only where a later round measures them. On global
# routes the spare cells go first, and the nets that they leave are routed again before the
# roots are measured.
proc balance_clock_roots {wires rounds} {
    global clock_delay_cells clock_balance_tolerance clock_balance_rules
    set block [block]
    if {$wires eq "global_routing"} {
        trim_clock_delays $wires
        global_route -end_incremental
        global_route -start_incremental
    }
    set held [get_cells -quiet {clock_ungated_driver_* clock_delay*}]
    if {[llength $held] > 0} {
        unset_dont_touch $held
    }
    set_extraction_rules_file $clock_balance_rules
    estimate_parasitics -$wires
    set latest [clock_root_latest]
    set target [lindex [lsort -real [dict values $latest]] end]
    set refused [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set added [dict create]
        dict for {key arrival} $latest {
            set gap [expr {$target - $arrival}]
            if {$gap < $clock_balance_tolerance} continue
            # The cell whose delay comes nearest the gap, where that brings the root nearer.
            set cell ""
            set best $gap
            foreach {candidate delay} $clock_delay_cells {
                if {[dict exists $refused $key] && $candidate in [dict get $refused $key]} continue
                set miss [expr {abs($gap - $delay)}]
                if {$miss < $best} {
                    set best $miss
                    set cell $candidate
                }
            }
            if {$cell eq ""} continue
            set root [[$block findITerm $key] getInst]
            set output [clock_output_of $root]
            lassign [iterm_centre $output] x y
            set location [list [dbu_to_microns $x] [dbu_to_microns $y]]
            if {[string match *sdlclkp* [[$root getMaster] getName]] && [clock_drives_buffers_only [$output getNet]]} {
                set delay [insert_buffer -buffer_cell $cell -net [[$output getNet] getName] -location $location \
                    -buffer_name clock_delay -net_name clock_delay_net]
                dict set added $key [list [get_full_name $delay] $key $cell]
            } else {
                set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $key] -location $location \
                    -buffer_name clock_delay -net_name clock_delay_net]
                dict set added [get_full_name $delay]/A [list [get_full_name $delay] $key $cell]
            }
        }
        if {[dict size $added] == 0} break
        detailed_placement
        if {$round == $rounds} {
            puts [format "clock balance on %s wires, round %d: target %.3f ns, %d roots, %d delay cells added" \
                $wires $round $target [dict size $latest] [dict size $added]]
            break
        }
        estimate_parasitics -$wires
        set latest [clock_root_latest]
        set removed 0
        dict for {key record} $added {
            lassign $record name old_key cell
            if {[dict exists $latest $key] && [dict get $latest $key] > $target + $clock_balance_tolerance} {
                clock_remove_delay $name
                dict lappend refused $old_key $cell
                incr removed
            }
        }
        if {$removed > 0} {
            estimate_parasitics -$wires
            set latest [clock_root_latest]
        }
        puts [format "clock balance on %s wires, round %d: target %.3f ns, %d roots, %d delay cells added, %d taken out again" \
            $wires $round $target [dict size $latest] [dict size $added] $removed]
    }
    set_dont_touch [get_cells {clock_ungated_driver_* clock_delay*}]
    global_connect
}

# The roots' spread on the given wires, which stops the stage where it passes the limit.
proc check_clock_roots {wires} {
    global clock_balance_rules clock_balance_limit
    set_extraction_rules_file $clock_balance_rules
    estimate_parasitics -$wires
    set arrivals [lsort -real [dict values [clock_root_latest]]]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts [format "clock roots on %s wires: %d from %.3f to %.3f ns" $wires [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    if {$spread > $clock_balance_limit} {
        error [format "clock roots lie %.3f ns apart, over %.2f ns" $spread $clock_balance_limit]
    }
}
