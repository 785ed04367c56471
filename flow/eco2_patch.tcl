source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/checks.tcl
source [file dirname [info script]]/lib/scan.tcl
set_thread_count $::env(THREADS)
set kit_dir $::env(KIT_DIR)
set eco_dir $::env(ECO2_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set prefix eco2_
source [file dirname [info script]]/$design_top/eco2.tcl

# START DATABASE
read_db $::env(ECO2_START)
set block [block]
set_placement_padding -masters $padded_cells -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fill and decap go, as in the kit ECO, so that the new cells find free sites.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "fill and decap removed: $fill_removed"

proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
          [regexp {__(tapvpwrvgnd|decap|fill|diode)_} [$master getName]]}
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        if {[is_physical $inst]} continue
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}
set before [cell_states]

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
set pins_before [net_pins]

# CONES
# The cone comparison reads the database's own netlist, so that both sides agree on every
# name, and writes the edits that this step applies.
set start_netlist $eco_dir/0_start.v
write_verilog $start_netlist
set changed_patterns [expr {[info exists ::env(ECO2_CHANGED)] ? $::env(ECO2_CHANGED) : ""}]
set command [list python3 [file dirname [info script]]/../scripts/eco_cones.py \
    --database $start_netlist --base $::env(ECO2_BASE_NETLIST) --new $::env(ECO2_NETLIST) \
    --lef $::env(SC_LEF) {*}$::env(MACRO_LEFS) --liberty $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --changed $changed_patterns --prefix $prefix --work $eco_dir \
    --report $report_dir/1_patch_cones.txt --edits $eco_dir/1_patch_edits.tcl]
if {[info exists ::env(ECO2_REUSE)] && $::env(ECO2_REUSE) ne ""} {
    lappend command --reuse $::env(ECO2_REUSE)
}
if {[catch {exec {*}$command 2>@1} output]} {
    error "cone comparison refused the netlists:\n$output"
}
puts $output

set edits [dict create]
set channel [open $eco_dir/1_patch_edits.tcl r]
while {[gets $channel line] >= 0} {
    dict lappend edits [lindex $line 0] [lrange $line 1 end]
}
close $channel
proc edits_of {kind} {
    global edits
    expr {[dict exists $edits $kind] ? [dict get $edits $kind] : {}}
}

# NET QUERIES
proc is_buffer {inst} {
    regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_load {iterm} {
    expr {[$iterm isInputSignal] && ![is_physical [$iterm getInst]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            incr count
        }
    }
    return $count
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net and the nets that non-inverting buffers copy it to, the buffers of a tree.
set tree_cache [dict create]
proc buffer_tree {net} {
    global tree_cache
    set key [$net getName]
    if {[dict exists $tree_cache $key]} {
        return [dict get $tree_cache $key]
    }
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree [$output getNet]
                }
            }
        }
    }
    dict set tree_cache $key $tree
    return $tree
}

proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced] || [is_physical $inst]} continue
        lassign [inst_centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [bterm_centre $bterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        set distance [net_distance $net $x $y]
        if {$distance eq ""} continue
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no placed pin on any of [llength $nets] nets"
    }
    return [lindex $best 1]
}

# The nets of a cone leaf. A port, a register, macro or tie output gives its own net and
# the buffered copies of it, of which each new pin later takes the nearest.
proc leaf_nets {reference} {
    set block [block]
    lassign $reference kind name pin
    switch $kind {
        net {
            return [list [$block findNet $name]]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no net on port $name"
            }
            return [buffer_tree [$bterm getNet]]
        }
        pin {
            return [list [dict get $::reused_nets $name/$pin]]
        }
        reg - macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no cell $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block [string map {[ \\[ ] \\]} "${name}_$pin"]]
            }
            return [buffer_tree [$iterm getNet]]
        }
        const {
            # A tie's own net only, and none that reaches a macro pin: a buffer behind a tie
            # may be an SRAM pin's own driver, whose slew a new load would spoil.
            set output [expr {$name ? "HI" : "LO"}]
            set nets {}
            foreach inst [$block getInsts] {
                if {![string match *__conb_* [[$inst getMaster] getName]]} continue
                set iterm [$inst findITerm $output]
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set to_macro 0
                foreach load [$net getITerms] {
                    if {[[[$load getInst] getMaster] isBlock]} {
                        set to_macro 1
                    }
                }
                if {!$to_macro} {
                    lappend nets $net
                }
            }
            if {[llength $nets] == 0} {
                error "no tie cell drives $output"
            }
            return $nets
        }
    }
    error "unknown cone leaf $reference"
}

# A pin of a placed cell takes its nearest net at once. A new cell's pin on a buffered leaf
# waits until the cell is placed.
set deferred {}
proc connect_leaf {iterm reference} {
    global deferred
    set nets [leaf_nets $reference]
    set inst [$iterm getInst]
    if {[llength $nets] == 1} {
        $iterm connect [lindex $nets 0]
    } elseif {[$inst isPlaced]} {
        lassign [inst_centre $inst] x y
        $iterm connect [nearest_net $nets $x $y]
    } else {
        lappend deferred [list $iterm $reference]
    }
}

# ATTACHMENT
# A changed pin leaves its old cone where the cone meets it, behind any buffer that serves
# that pin alone (a hold or macro pin buffer), so that the buffer stays in the path.
proc attachment_point {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [load_count $net] != 1 || [llength [$net getBTerms]] > 0} {
            return $iterm
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $iterm
        }
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
            }
        }
    }
    return $iterm
}

# The edits are made inside an incremental global route, which then brings the guides of
# the changed nets up to date for the detailed route of the next steps.
global_route -start_incremental

# REMOVED REGISTERS
# Nets that the new cones take from the database are found before any removed flop lets go
# of them.
set ::reused_nets [dict create]
foreach edit [edits_of reuse] {
    lassign $edit cell pin
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "reused net on $cell/$pin is not in the database"
    }
    dict set ::reused_nets $cell/$pin [[$inst findITerm $pin] getNet]
}
puts "reused database nets: [dict size $::reused_nets]"

# A removed flop first loses only its data inputs, so that it holds its place in the scan
# chain through the sweep. It goes once the chain is bridged past it.
set sweep_nets {}
set removed {}
foreach edit [edits_of remove] {
    set inst [$block findInst [lindex $edit 0]]
    if {$inst eq "NULL"} {
        error "removed register [lindex $edit 0] is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isSpecial] || ![$iterm isInputSignal] || $pin in {SCD SCE CLK RESET_B SET_B}} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend sweep_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    lappend removed $inst
}

# NEW REGISTERS
# Each is the scan twin of the new netlist's flop. Its scan data input reads its own Q until
# the chains are cut again, and its scan enable takes the nearest net of the scan_en tree.
set db [ord::get_db]
set new_cells {}
foreach edit [edits_of register] {
    lassign $edit name master_name q_name
    # Brackets in names are escaped, as the netlist reader stores them, so that a net is
    # never written as a bit of a bus.
    set name [string map {[ \\[ ] \\]} $name]
    set q_name [string map {[ \\[ ] \\]} $q_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "$name: no cell $master_name in the kit"
    }
    if {[$block findInst $name] ne "NULL" || [$block findNet $q_name] ne "NULL"} {
        error "new register $name or its net $q_name is already in the database"
    }
    set inst [odb::dbInst_create $block $master $name]
    set q [$inst findITerm Q]
    set q_net [odb::dbNet_create $block $q_name]
    $q connect $q_net
    [$inst findITerm SCD] connect $q_net
    lappend deferred [list [$inst findITerm SCE] {port scan_en}]
    lappend new_cells $inst
}

# Each retyped register is made anew under its own name, as the scan swap does.
set retyped {}
foreach edit [edits_of retype] {
    lassign $edit name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot retype $name to $master_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect $net
        } else {
            lappend sweep_nets [$net getName]
        }
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend retyped $name
}

# CONE GATES
foreach edit [edits_of net] {
    odb::dbNet_create $block [lindex $edit 0]
}
set gate_pins {}
foreach edit [edits_of gate] {
    lassign $edit name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "$name: no cell $master_name in the kit"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    lappend gate_pins $inst $pins
}
foreach {inst pins} $gate_pins {
    set position 0
    while {$position < [llength $pins]} {
        set pin [lindex $pins $position]
        set kind [lindex $pins [expr {$position + 1}]]
        set width [expr {$kind in {net port const} ? 2 : 3}]
        set reference [lrange $pins [expr {$position + 1}] [expr {$position + $width}]]
        incr position [expr {$width + 1}]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        connect_leaf $iterm $reference
    }
}

set attached 0
foreach edit [edits_of attach] {
    lassign $edit name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin $name/$pin to attach"
    }
    set iterm [$inst findITerm $pin]
    if {[$inst isPlaced]} {
        set iterm [attachment_point $iterm]
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend sweep_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    connect_leaf $iterm $reference
    incr attached
}

foreach edit [edits_of attach_port] {
    lassign $edit name reference
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set nets [leaf_nets $reference]
    lappend sweep_nets [$net getName]
    $bterm disconnect
    lassign [bterm_centre $bterm] x y
    $bterm connect [expr {[llength $nets] == 1 ? [lindex $nets 0] : [nearest_net $nets $x $y]}]
    incr attached
}

# Clock and reset pins of new and retyped flops join the nearest flop that shares the signal.
set groups [dict create]
foreach edit [edits_of group] {
    dict set groups [lindex $edit 0] [lrange $edit 1 end]
}
set controls {}
foreach edit [edits_of control] {
    lassign $edit name pin group
    lappend controls [list [[$block findInst $name] findITerm $pin] $pin [dict get $groups $group]]
}

# SWEEP
# Every gate whose outputs no longer reach a load goes, and then the gates that fed only it.
# Registers, macros, clock gates, taps and diodes stay even where nothing reads them.
proc is_kept {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [is_physical $inst] ||
          [regexp {__(s?e?df|s?dl(?!y)|dlclkp|sdlclkp)} [$master getName]]}
}

set swept [dict create]
set diodes_removed 0
proc sweep {queue} {
    global swept diodes_removed
    set block [block]
    while {[llength $queue] > 0} {
        set net [$block findNet [lindex $queue end]]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [load_count $net] > 0} continue
        set driver [net_driver $net]
        set dead [list $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[is_kept $inst]} continue
            set busy 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                    set busy 1
                }
            }
            if {$busy} continue
            set dead {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
                if {[$iterm isOutputSignal]} {
                    lappend dead [$iterm getNet]
                } else {
                    lappend queue [[$iterm getNet] getName]
                }
            }
            dict incr swept [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
        }
        # A net without driver or load goes, with any antenna diode on it.
        foreach output $dead {
            if {[net_driver $output] ne "" || [load_count $output] > 0} continue
            foreach iterm [$output getITerms] {
                odb::dbInst_destroy [$iterm getInst]
                incr diodes_removed
            }
            odb::dbNet_destroy $output
        }
    }
}
sweep $sweep_nets

# SCAN CHAIN BRIDGES
# What a removed flop's Q still feeds after the sweep may only be the chain: scan data pins,
# scan_out, or buffers and inverters on the way to them. These take the flop's own scan data
# net, and the flop goes. Its other nets are swept again.
set removed_registers 0
set sweep_nets {}
foreach inst $removed {
    set name [$inst getName]
    set q_net [[$inst findITerm Q] getNet]
    set scan_net [[$inst findITerm SCD] getNet]
    if {$q_net ne "NULL"} {
        foreach iterm [$q_net getITerms] {
            if {![is_load $iterm]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "SCD" && ![is_buffer $load] && ![regexp {__(inv|clkinv)_} [[$load getMaster] getName]]} {
                error "removed register $name still feeds [$load getName]/$pin"
            }
            if {$scan_net eq "NULL"} {
                error "removed register $name has no scan data net to bridge its chain with"
            }
            $iterm disconnect
            $iterm connect $scan_net
        }
        foreach bterm [$q_net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                error "removed register $name still drives port [$bterm getName]"
            }
            $bterm disconnect
            $bterm connect $scan_net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend sweep_nets [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    incr removed_registers
}
sweep $sweep_nets
set swept_count 0
dict for {master count} $swept {
    incr swept_count $count
}
puts "removed registers: $removed_registers"
puts "swept gates: $swept_count, diodes with them: $diodes_removed"
global_connect

# PLACEMENT BY QUERY
# A new cell starts at the centre of the placed cells and ports that it connects to. Cells
# that connect only to new cells follow their neighbours as those are placed, and a few
# rounds of averaging then settle every new cell between all of its neighbours.
set neighbour_limit 32
set neighbours [dict create]
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $neighbour_limit} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && ![is_physical $other_inst]} {
                lappend list [list inst $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend list [list port $bterm]
        }
    }
    dict set neighbours $inst $list
}

set position [dict create]
proc known_position {neighbour} {
    global position
    lassign $neighbour kind object
    if {$kind eq "port"} {
        return [bterm_centre $object]
    }
    if {[dict exists $position $object]} {
        return [dict get $position $object]
    }
    if {[$object isPlaced]} {
        return [inst_centre $object]
    }
    return ""
}

set waiting $new_cells
while {[llength $waiting] > 0} {
    set found {}
    set still {}
    foreach inst $waiting {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $inst] {
            set point [known_position $other]
            if {$point eq ""} continue
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count > 0} {
            lappend found $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        } else {
            lappend still $inst
        }
    }
    if {[llength $found] == 0} {
        error "[llength $still] new cells connect to no placed cell, among them [[lindex $still 0] getName]"
    }
    foreach {inst point} $found {
        dict set position $inst $point
    }
    set waiting $still
}
# CLOCK REACH
# A new flop whose query point lies beyond the clock step's reach of every flop that shares
# its clock goes beside the nearest of them, and the averaging below leaves it there. Placed
# by their data alone, the level registers of six carrier banks had landed 500 to 900 um from
# their bank gates, and the long wire to their new leaves put them 0.18 ns after the kept
# registers at ss, over the clock arrival check's 0.5 ns.
proc clock_peers_of {inst} {
    global controls
    foreach item $controls {
        lassign $item iterm pin peers
        if {$pin eq "CLK" && [$iterm getInst] eq $inst} {
            return $peers
        }
    }
    return {}
}

proc nearest_placed {names x y} {
    set block [block]
    set best ""
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst isPlaced]} continue
        lassign [inst_centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

set pulled [dict create]
foreach inst $new_cells {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    lassign [dict get $position $inst] x y
    set nearest [nearest_placed [clock_peers_of $inst] $x $y]
    if {$nearest eq ""} continue
    lassign $nearest distance px py
    if {$distance <= [microns_to_dbu $eco2_clock_leaf_reach]} continue
    dict set position $inst [list $px $py]
    dict set pulled $inst 1
}
puts "new flops moved beside their clock: [dict size $pulled]"

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $pulled $inst]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $inst] {
            set point [known_position $other]
            if {$point eq ""} continue
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count > 0} {
            dict set position $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

# Each cell goes on the row and site nearest its query point, which the legalizer then
# moves to the nearest free place.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set left [expr {$x - [$master getWidth] / 2}]
    set left [expr {[$box xMin] + max(0, min(([$box xMax] - [$master getWidth] - [$box xMin]) / $site_width,
        round(double($left - [$box xMin]) / $site_width))) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus PLACED
}

# SPREADING AND LEGALIZATION
# The new flops are legalized first at their query points, beside the registers that share
# their clocks, so that they can join the clock leaves there. Then every placed cell but the
# new gates is locked while the placer spreads those from their query points and the
# legalizer puts them on sites. Left at their query points, the new gates of the scaling
# crowd the filter and overflow the global routes there by some 2,400 tracks (152% at the
# tightest spot); spread to a density of 0.6 with a site either side, the overflow of the
# new nets fell to 132 tracks. Spread with the gates, the new flops had landed up to 460 um
# from their clock leaves.
proc legalize_only {moving_cells} {
    set moving [dict create]
    foreach inst $moving_cells {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
set new_flops {}
set new_gates {}
foreach inst $new_cells {
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    } else {
        lappend new_gates $inst
    }
}
foreach name $retyped {
    lappend new_flops [$block findInst $name]
}
foreach inst $new_gates {
    $inst setPlacementStatus NONE
}
set locked [legalize_only $new_flops]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_gates {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set locked [legalize_only $new_gates]
global_placement -incremental -skip_initial_place -density $eco2_new_cell_density \
    -pad_left $eco2_new_cell_padding -pad_right $eco2_new_cell_padding
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance of each new cell from its query point.
set displacement {}
foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    lassign [inst_centre $inst] legal_x legal_y
    lappend displacement [dbu_to_microns [expr {round(hypot($legal_x - $x, $legal_y - $y))}]]
}

# DEFERRED PINS
# The sweep may have taken buffers of a tree, so the trees are traced again.
set tree_cache [dict create]
foreach item $deferred {
    lassign $item iterm reference
    lassign [inst_centre [$iterm getInst]] x y
    $iterm connect [nearest_net [leaf_nets $reference] $x $y]
}
foreach item $controls {
    lassign $item iterm pin peers
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    foreach name $peers {
        set peer [$block findInst $name]
        if {$peer eq "NULL" || ![$peer isPlaced]} continue
        set net [[$peer findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        lassign [inst_centre $peer] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no placed flop shares [[$iterm getInst] getName]/$pin"
    }
    $iterm connect [lindex $best 1]
}
global_connect

# CHECKS
# Every signal pin of a new cell is connected and every net that has a load has a driver.
set faults {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[load_count $net] > 0 && [net_driver $net] eq ""} {
        set inputs 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        if {$inputs == 0} {
            lappend faults "net [$net getName] has loads and no driver"
        }
    }
}
if {[llength $faults] > 0} {
    error "patched netlist is broken:
[join [lrange $faults 0 19] 
]"
}

# No new cell may be one that the kit update bans.
set banned {}
set channel [open $kit_dir/banned_cells.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
    lappend banned [lindex [split $line 	] 0]
}
close $channel
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
        lappend found "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $found] > 0} {
    error "[llength $found] banned cells in the design: [join [lrange $found 0 9] {, }]"
}
puts "1_patch: no banned cell"
check_macros
check_supplies

# WIRES OF CHANGED NETS
# Nets on new or moved cells and nets whose pins changed lose their wires.
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "nets changed: [dict size $touched], wires of $destroyed taken up"
global_route -end_incremental

# SAVE
write_db $eco_dir/1_patch.odb
write_def $eco_dir/1_patch.def
write_verilog $eco_dir/1_patch.v

# REPORT
set after [cell_states]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set by_master [dict create]
dict for {name state} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
        dict incr by_master "removed [lindex $state 0]"
        continue
    }
    set now [dict get $after $name]
    if {[lindex $now 0] ne [lindex $state 0]} {
        dict incr counts resized
        dict incr by_master "resized [lindex $state 0] -> [lindex $now 0]"
    } elseif {[lrange $now 1 end] ne [lrange $state 1 end]} {
        dict incr counts moved
        dict incr by_master "moved [lindex $state 0]"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict incr counts added
        dict incr by_master "added [lindex $state 0]"
    }
}
set mean [expr {[llength $displacement] ? [tcl::mathop::+ {*}$displacement] / [llength $displacement] : 0.0}]
set largest [expr {[llength $displacement] ? [tcl::mathfunc::max {*}$displacement] : 0.0}]
set channel [open $report_dir/1_patch_changes.txt w]
puts $channel "start_database $::env(ECO2_START)"
puts $channel "base_cells [dict size $before]"
dict for {kind count} $counts {
    puts $channel "$kind $count"
}
puts $channel "changed_share_pct [format %.2f [expr {100.0 * ([dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]) / [dict size $before]}]]"
puts $channel "fill_removed $fill_removed"
puts $channel "diodes_removed $diodes_removed"
puts $channel "pins_attached $attached"
puts $channel "wires_taken_up $destroyed"
puts $channel "new_flop_scan_data own_q"
puts $channel "new_cells_placed [llength $new_cells]"
puts $channel "displacement_mean_um [format %.2f $mean]"
puts $channel "displacement_max_um [format %.2f $largest]"
foreach key [lsort [dict keys $by_master]] {
    puts $channel "$key [dict get $by_master $key]"
}
close $channel
puts [exec cat $report_dir/1_patch_changes.txt]
