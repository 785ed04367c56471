source [file dirname [info script]]/../flow/lib/common.tcl
set_thread_count $::env(THREADS)
set kit_dir $::env(KIT_DIR)
set corner [lindex $timing_corners 0]
read_corner_libraries
read_db $::env(RECORD_DB)
set ::clock_tree_built 1
read_constraints

# Wire capacitance of the net at the corner in pF, as the timer reports it.
proc wire_capacitance {net_name corner} {
    sta::redirect_string_begin
    report_net -corner $corner -digits 6 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> value]} {
        error "no wire capacitance in the report of $net_name:\n$text"
    }
    return $value
}

# LONGEST TIMED WIRE
# The record follows the longest routed wire between cells of the frozen layout that the
# timer estimates. Tie nets, and nets that case analysis holds constant, carry none.
estimate_parasitics -placement
set lengths {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lappend lengths [list [$net getName] [$wire getLength]]
}
set net_name ""
foreach entry [lrange [lsort -integer -decreasing -index 1 $lengths] 0 200] {
    lassign $entry name length
    if {[wire_capacitance $name $corner] > 0} {
        set net_name $name
        break
    }
}
if {$net_name eq ""} {
    error "none of the 200 longest routed nets has an estimated wire capacitance"
}
puts "net $net_name, routed length [dbu_to_microns $length] um, corner $corner"

# PLACEMENT ESTIMATE
# Wire values of the platform, then of the derived kit, over the placed wire of the net.
estimate_parasitics -placement
set kit_estimate [wire_capacitance $net_name $corner]
source $kit_dir/setRC.tcl
estimate_parasitics -placement
set derived_estimate [wire_capacitance $net_name $corner]
puts [format "placement estimate: kit %.6f pF, derived %.6f pF, ratio %.4f" \
    $kit_estimate $derived_estimate [expr {$derived_estimate / $kit_estimate}]]

# EXTRACTION
# The routed wire extracted with the kit's rules and with the derived ones, at max RC.
set totals {}
foreach rules [list $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
        $kit_dir/rules.openrcx.sky130A.max.calibre] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    set spef $kit_dir/wire_capacitance.spef
    write_spef $spef
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    set escaped [string map {[ \\[ ] \\]} $net_name]
    if {![regexp "\n\\*(\\d+) $escaped\n" $text -> index] || ![regexp "\\*D_NET \\*$index (\\S+)" $text -> total]} {
        error "$net_name not found in $spef"
    }
    lappend totals $total
}
lassign $totals kit_total derived_total
puts [format "extraction at max RC: kit %.6f pF, derived %.6f pF, ratio %.4f" \
    $kit_total $derived_total [expr {$derived_total / $kit_total}]]
