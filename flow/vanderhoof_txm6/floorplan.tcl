# MACRO ROWS
# A macro's instance is found by its role, the wrapper that holds it.
foreach {role master} $macro_roles {
    set macro($role) [find_macro $role $master]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [dbu_to_microns [$master getWidth]] [dbu_to_microns [$master getHeight]]
}

# A top edge sits macro_top_offset above a multiple of macro_top_grid, at or below the
# given height.
proc top_edge_below {height} {
    global macro_top_grid macro_top_offset
    expr {floor(($height - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}
}

# A bottom edge whose top lies on that grid, at or above the given height.
proc bottom_edge_above {height macro_height} {
    global macro_top_grid macro_top_offset
    set top [expr {ceil(($height + $macro_height - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    expr {$top - $macro_height}
}

# A north macro hangs from the channel below the north edge, a south one stands on the
# channel above the south edge. Both keep their top edge on the routing grid.
proc row_bottom {role} {
    global macro macro_row die_height macro_edge_channel
    lassign [macro_size $macro($role)] width height
    if {[dict get $macro_row $role] eq "north"} {
        return [expr {[top_edge_below [expr {$die_height - $macro_edge_channel}]] - $height}]
    }
    bottom_edge_above $macro_edge_channel $height
}

proc macro_width {role} {
    global macro
    lindex [macro_size $macro($role)] 0
}

set centre [expr {$die_width / 2}]
set east_end [expr {$die_width - $macro_edge_channel}]

# North row, west to east: the coder stream gap, the two slot-grid macros, then the two
# working banks on either side of the centre, above the transform engine.
set x [expr {$macro_edge_channel + $cin_gap}]
set plan {}
lappend plan u_core.u_slot_grid_ram0 $x
lappend plan u_core.u_slot_grid_ram1 [expr {$x + [macro_width u_core.u_slot_grid_ram0] + $macro_spacing}]
lappend plan u_core.u_work_ram0 [expr {$centre - $macro_spacing / 2 - [macro_width u_core.u_work_ram0]}]
lappend plan u_core.u_work_ram1 [expr {$centre + $macro_spacing / 2}]

# South row around the output gap east of the centre, where the filter and the output stage
# sit over the smp pins. The filter reads the coefficient macro on both ports every output
# cycle and each filter-state macro on one or two, so the coefficient macro takes the place
# west of the gap, one filter-state macro the place east of it, and the other two the next
# places out on either side.
set output_gap_begin [expr {$centre - $macro_spacing / 2}]
set output_gap_end [expr {$centre + $macro_spacing + $output_gap}]
set coef_x [expr {$output_gap_begin - [macro_width u_core.u_coef_ram]}]
lappend plan u_core.u_coef_ram $coef_x
lappend plan u_core.u_filter_ram0 [expr {$coef_x - $macro_spacing - [macro_width u_core.u_filter_ram0]}]
lappend plan u_core.u_filter_ram1 $output_gap_end
lappend plan u_core.u_filter_ram2 [expr {$output_gap_end + [macro_width u_core.u_filter_ram1] + $macro_spacing}]

foreach {role x} $plan {
    place_macro_at $macro($role) $x [row_bottom $role] [dict get $macro_orientation $role]
}
if {[dbu_to_microns [[$macro(u_core.u_filter_ram2) getBBox] xMax]] > $east_end} {
    error "the south row reaches past the east channel"
}

# PINS
# The coder stream enters over the gap west of the slot grid, where the FIFO and the parser
# sit. The samples leave over the output gap east of the coefficient macro. Clocks, resets,
# strobe and scan enter on the west edge, within the centre band.
set pin_margin 20.0
set cin_begin [expr {$macro_edge_channel + $pin_margin}]
set cin_end [expr {$macro_edge_channel + $cin_gap - $pin_margin}]
set smp_begin [expr {$centre + $macro_spacing}]
set smp_end [expr {$centre + $macro_spacing + $output_gap}]
set band_bottom [expr {[dbu_to_microns [[$macro(u_core.u_filter_ram0) getBBox] yMax]] + $pin_margin}]
set band_top [expr {[dbu_to_microns [[$macro(u_core.u_slot_grid_ram0) getBBox] yMin]] - $pin_margin}]
source [file dirname [info script]]/pins.tcl
