# SCAN INSERTION
# Each flop becomes the scan flop of the same kind and drive. The scan enable reaches every
# scan flop here, and the scan data inputs are wired when the chains are stitched by place.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $name -> kind]} continue
        set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$scan_master eq "NULL"} {
            error "[$inst getName]: $name has no scan twin"
        }
        # The scan twin has two more pins, so the flop is made anew under its own name.
        set inst_name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan flops: $swapped"
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A flop whose data comes straight from a port, a tie cell or a register of another clock
# is the first stage of a synchronizer, and no chain may end there.
proc is_synchronizer_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *conb* $master]} {
            return 1
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL" && [clock_source $clock_pin] ne $clock} {
            return 1
        }
    }
    return 0
}

# Flops of one chain in an order that keeps the stitch wires short: columns of equal width,
# walked up and down in turn from west to east.
proc serpentine {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $x $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# CHAIN STITCHING
# Chain 0 holds every coder_clk flop. The core_clk flops are sorted west to east and cut
# into chains 1 to N of equal length, within one flop. A chain that would end on the first
# stage of a synchronizer ends one flop earlier, with that flop moved to its start.
proc stitch_scan_chains {core_chains} {
    set block [block]
    set groups [dict create coder_clk {} core_clk {}]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $groups $clock]} {
            error "[$inst getName]: clocked by '$clock', which no chain takes"
        }
        dict lappend groups $clock $inst
    }
    set column_width [microns_to_dbu 60.0]

    set chains [list [serpentine [dict get $groups coder_clk] $column_width]]
    set core [dict get $groups core_clk]
    set keyed {}
    foreach inst $core {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set core {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend core [lindex $item 1]
    }
    set count [llength $core]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [serpentine [lrange $core $first $last] $column_width]
    }

    set index 0
    foreach chain $chains {
        set clock [expr {$index == 0 ? "coder_clk" : "core_clk"}]
        set chain [end_off_synchronizer $chain $clock]
        connect_chain $index $chain
        puts "scan chain $index: [llength $chain] flops, $clock"
        incr index
    }
}

proc end_off_synchronizer {chain clock} {
    for {set turn 0} {$turn < [llength $chain]} {incr turn} {
        if {![is_synchronizer_first_stage [lindex $chain end] $clock]} {
            return $chain
        }
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    error "every flop of the $clock chain is a synchronizer's first stage"
}

# scan_in[i] feeds the first flop, each Q feeds the next SCD, and the last Q drives
# scan_out[i]. The RTL ties scan_out low, and the tie and its buffers go once unread.
proc connect_chain {index chain} {
    set block [block]
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    remove_unread_driver $old_net

    set previous $in_net
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }
    $out_bterm connect $previous
}

# A net that nothing reads any more goes, with the buffer or tie cell that drove it.
proc remove_unread_driver {net} {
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
    if {$driver eq "" || ![regexp {__(buf|conb)_} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_unread_driver $input
    }
}
