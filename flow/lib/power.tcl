# POWER GRID
# Met1 rails under the rows and met4 straps over them. The met4 straps are the block's
# supply pins, where the chip's met5 straps land, and met5 stays with the chip.
proc build_power_grid {} {
    global power_net ground_net rail_width strap_width strap_pitch strap_offset

    add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
    set_voltage_domain -name CORE -power $power_net -ground $ground_net

    define_pdn_grid -name core -voltage_domains CORE -pins met4
    add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
    add_pdn_connect -grid core -layers {met1 met4}

    # The macro grid only keeps the core straps off the SRAMs.
    define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
    add_pdn_connect -grid sram -layers {met3 met4}
    pdngen
    join_macro_rings
}

# The SRAM supply pins are rings inside the macro outline, met3 along its long sides and
# met4 along its short sides, that only met5 could reach through the abstract. Each met3
# side of a ring is carried out of the macro on met3, past both short sides, to the
# nearest core strap of its net, where a via array joins them. The abstract obstructs a
# 0.14 um margin along the outline there, which holds no metal in the macro's GDS.
proc join_macro_rings {} {
    global power_net ground_net
    set block [block]
    set tech [[ord::get_db] getTech]
    set met3 [$tech findLayer met3]
    set met4 [$tech findLayer met4]
    set via [$tech findVia M3M4_PR]
    set joined 0
    foreach inst [macro_insts] {
        set outline [$inst getBBox]
        foreach net_name [list $power_net $ground_net] {
            set net [$block findNet $net_name]
            set straps [net_shapes $net $met4]
            set swire [odb::dbSWire_create $net ROUTED]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne $net} continue
                foreach side [pin_shapes $iterm $met3] {
                    lassign $side x1 y1 x2 y2
                    if {$x2 - $x1 < $y2 - $y1} continue
                    foreach direction {west east} {
                        set strap [nearest_strap $straps $outline $y1 $y2 $direction]
                        if {$strap eq ""} {
                            error "[$inst getName] [$net getName]: no strap $direction of the macro at y [dbu_to_microns $y1]"
                        }
                        lassign $strap sx1 sy1 sx2 sy2
                        set reach [expr {$y2 - $y1}]
                        if {$direction eq "west"} {
                            set inside [list [$outline xMin] $y1 [expr {$x1 + $reach}] $y2]
                            set outside [list $sx1 $y1 [$outline xMin] $y2]
                        } else {
                            set inside [list [expr {$x2 - $reach}] $y1 [$outline xMax] $y2]
                            set outside [list [$outline xMax] $y1 $sx2 $y2]
                        }
                        lassign [fit_between_rail_vias $outside $net] outside via_rows
                        odb::dbSBox_create $swire $met3 {*}$inside STRIPE
                        odb::dbSBox_create $swire $met3 {*}$outside STRIPE
                        lassign $outside ox1 oy1 ox2 oy2
                        add_via_array $swire $via [list $sx1 $oy1 $sx2 $oy2] $via_rows
                        incr joined
                    }
                }
            }
        }
    }
    puts "joined $joined macro ring sides to the core straps"
}

# The joining wire crosses straps where rails meet them through via stacks with met2 and
# met3 pads. It is widened over the pads of its own net that it nearly touches, so that no
# notch is left, and narrowed to keep its spacing from those of the other net. Returns the
# box and the heights of its own net's vias there, which the via array keeps clear of.
proc fit_between_rail_vias {box net} {
    global power_net ground_net
    set space [microns_to_dbu 0.3]
    lassign $box x1 y1 x2 y2
    set own {}
    set other {}
    foreach net_name [list $power_net $ground_net] {
        set shape_net [[block] findNet $net_name]
        foreach swire [$shape_net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
                set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {![overlaps $shape [list $x1 [expr {$y1 - $space}] $x2 [expr {$y2 + $space}]]]} continue
                if {$net_name eq [$net getName]} {
                    lappend own $shape [$sbox isVia]
                } else {
                    lappend other $shape
                }
            }
        }
    }
    set via_rows {}
    foreach {shape is_via} $own {
        lassign $shape sx1 sy1 sx2 sy2
        set y1 [expr {min($y1, $sy1)}]
        set y2 [expr {max($y2, $sy2)}]
        if {$is_via} {
            lappend via_rows [expr {($sy1 + $sy2) / 2}]
        }
    }
    set middle [expr {($y1 + $y2) / 2}]
    foreach shape $other {
        lassign $shape sx1 sy1 sx2 sy2
        if {($sy1 + $sy2) / 2 < $middle} {
            set y1 [expr {max($y1, $sy2 + $space)}]
        } else {
            set y2 [expr {min($y2, $sy1 - $space)}]
        }
    }
    if {$y2 - $y1 < [microns_to_dbu 0.8]} {
        error "[$net getName]: no room for a ring join at x [dbu_to_microns $x1] y [dbu_to_microns [lindex $box 1]]"
    }
    list [list $x1 $y1 $x2 $y2] $via_rows
}

# Boxes of the net's special wiring on one layer, in database units.
proc net_shapes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[$sbox getTechLayer] ne $layer} continue
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

# Boxes of an instance pin on one layer, placed.
proc pin_shapes {iterm layer} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} continue
            set rect [$shape getBox]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# The closest vertical strap beside the outline that spans the rows y1 to y2.
proc nearest_strap {straps outline y1 y2 direction} {
    set best ""
    set best_distance 0
    foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 > $y1 || $sy2 < $y2} continue
        if {$direction eq "west"} {
            set distance [expr {[$outline xMin] - $sx2}]
        } else {
            set distance [expr {$sx1 - [$outline xMax]}]
        }
        if {$distance < 0} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $strap
            set best_distance $distance
        }
    }
    return $best
}

# Single-cut vias on the cut pitch, filling the overlap of a met3 wire and a met4 strap,
# apart from the rows that would come too close to a via already there.
proc add_via_array {swire via box {busy_rows {}}} {
    lassign $box x1 y1 x2 y2
    set pitch [microns_to_dbu 0.4]
    set margin [microns_to_dbu 0.2]
    set columns [expr {max(1, ($x2 - $x1 - 2 * $margin) / $pitch + 1)}]
    set rows [expr {max(1, ($y2 - $y1 - 2 * $margin) / $pitch + 1)}]
    set x0 [expr {($x1 + $x2 - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {($y1 + $y2 - ($rows - 1) * $pitch) / 2}]
    set placed 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$y0 + $row * $pitch}]
            set clear 1
            foreach busy $busy_rows {
                if {abs($y - $busy) < $pitch} {
                    set clear 0
                }
            }
            if {!$clear} continue
            odb::dbSBox_create $swire $via [expr {$x0 + $column * $pitch}] $y STRIPE
            incr placed
        }
    }
    if {$placed == 0} {
        error "no room for a via between met3 and met4 at [dbu_to_microns $x1] [dbu_to_microns $y1]"
    }
}
