# PIN ORDER
# Groups follow each other along an edge in this order, west to east on the north and
# south edges and north to south on the west edge. Each bus stands in rising bit order.
set pin_groups {
    north cin    {cin_valid cin_data* cin_ready}
    south smp    {smp_valid smp_first smp_underrun smp_carrier* smp_i* smp_q*}
    west  clock  {core_clk coder_clk}
    west  reset  {core_rst_n coder_rst_n}
    west  strobe {sym_strobe}
    west  scan   {scan_en test_mode scan_in* scan_out*}
}
set pin_spans [list north [list $cin_begin $cin_end] south [list $smp_begin $smp_end] \
    west [list $band_bottom $band_top]]
set pin_pitch_tracks 4          ;# tracks from one pin to the next
set pin_group_gap 2             ;# pitches from the last pin of a group to the first of the next

proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
        if {[llength $matched] == 0} {
            error "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Origin and step of the layer's tracks across its preferred direction, in database units.
proc track_pattern {layer} {
    set grid [[block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set patterns [$grid getNumGridPatternsX]
    } else {
        set tracks [$grid getGridY]
        set patterns [$grid getNumGridPatternsY]
    }
    if {$patterns != 1} {
        error "[$layer getName] has $patterns track patterns, the pins expect one"
    }
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# Least width, and the length that gives the least area, in even steps of the manufacturing
# grid so that the centre of a pin on the die edge stays on that grid.
proc pin_shape {layer} {
    set tech [[ord::get_db] getTech]
    set step [expr {2 * [$tech getManufacturingGrid]}]
    set width [$layer getWidth]
    set length [expr {int(ceil(double([$layer getArea]) / $width / $step)) * $step}]
    list $width $length
}

# PLACEMENT
set die [[block] getDieArea]
set tech [[ord::get_db] getTech]
set placed_pins {}
foreach edge {north south west} {
    set layer_name [expr {$edge eq "west" ? $pin_layer_horizontal : $pin_layer_vertical}]
    set layer [$tech findLayer $layer_name]
    lassign [track_pattern $layer] origin step
    lassign [pin_shape $layer] width length
    set pitch [expr {$pin_pitch_tracks * $step}]

    # Places along the edge, with empty ones between the groups.
    set slots {}
    set edge_ports {}
    foreach {group_edge group patterns} $pin_groups {
        if {$group_edge ne $edge} continue
        if {[llength $slots] > 0} {
            lappend slots {*}[lrepeat [expr {$pin_group_gap - 1}] ""]
        }
        set names [ordered_ports $patterns]
        lappend slots {*}$names
        lappend edge_ports {*}$names
    }
    if {[lsort $edge_ports] ne [port_names [set pins_$edge]]} {
        error "the $edge pin order holds [lsort $edge_ports], the pin sides give [port_names [set pins_$edge]]"
    }

    # The row of places is centred on the edge's span, with its first place on a track.
    lassign [dict get $pin_spans $edge] begin end
    set begin [microns_to_dbu $begin]
    set end [microns_to_dbu $end]
    set extent [expr {([llength $slots] - 1) * $pitch}]
    set first [expr {$origin + round(double(($begin + $end - $extent) / 2 - $origin) / $step) * $step}]
    if {$first < $begin || $first + $extent > $end} {
        error "[llength $edge_ports] $edge pins at [dbu_to_microns $pitch] um do not fit between [dbu_to_microns $begin] and [dbu_to_microns $end] um"
    }
    if {$edge eq "west"} {
        set slots [lreverse $slots]
    }

    set index 0
    foreach name $slots {
        set along [expr {$first + $index * $pitch}]
        incr index
        if {$name eq ""} continue
        switch $edge {
            north {
                set location [list $along [expr {[$die yMax] - $length / 2}]]
                set size [list $width $length]
            }
            south {
                set location [list $along [expr {[$die yMin] + $length / 2}]]
                set size [list $width $length]
            }
            west {
                set location [list [expr {[$die xMin] + $length / 2}] $along]
                set size [list $length $width]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location [lmap value $location {dbu_to_microns $value}] \
            -pin_size [lmap value $size {dbu_to_microns $value}]
        lappend placed_pins $name
    }
    puts "pins $edge: [llength $edge_ports] on $layer_name at [dbu_to_microns $pitch] um, from [dbu_to_microns $first] to [dbu_to_microns [expr {$first + $extent}]] um"
}

# PIN CHECK
# Every signal port has fixed shapes on its layer's tracks, inside the die and touching its
# edge, and no two shapes on a layer stand closer than its spacing.
set faults {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name ni $placed_pins} {
        lappend faults "$name has no place in the pin order"
        continue
    }
    foreach bpin [$bterm getBPins] {
        # FIRM is the database's name for a pin that DEF calls FIXED.
        if {[$bpin getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is [$bpin getPlacementStatus], not fixed"
        }
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lassign [track_pattern $layer] origin step
            if {[$layer getDirection] eq "VERTICAL"} {
                set track [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set track [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {($track - $origin) % $step != 0} {
                lappend faults "$name is off the [$layer getName] tracks"
            }
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                lappend faults "$name reaches outside the die"
            }
            if {[$box xMin] != [$die xMin] && [$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
                lappend faults "$name does not touch the die edge"
            }
        }
    }
}
set shapes {}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach a $shapes {
    foreach b $shapes {
        lassign $a name_a layer_a ax1 ay1 ax2 ay2
        lassign $b name_b layer_b bx1 by1 bx2 by2
        if {$name_a >= $name_b || $layer_a ne $layer_b} continue
        set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
        if {$gap < [$layer_a getSpacing]} {
            lappend faults "$name_a and $name_b stand [dbu_to_microns $gap] um apart on [$layer_a getName]"
        }
    }
}
if {[llength $faults] > 0} {
    error "illegal pins:\n[join $faults \n]"
}
