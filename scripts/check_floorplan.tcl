set design_top $::env(DESIGN_TOP)
source [file dirname [info script]]/../flow/$design_top/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "checking $::env(CHECK_DEF)"

set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc um {value} {
    format %.2f [ord::dbu_to_microns $value]
}

set dbu_per_micron [$tech getDbUnitsPerMicron]
proc area_um2 {box} {
    global dbu_per_micron
    expr {double([$box getDX]) * [$box getDY] / $dbu_per_micron / $dbu_per_micron}
}

# MACROS
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] isCore]} {
        lappend std_cells $inst
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $macro_edge_channel]
set spacing [ord::microns_to_dbu $macro_spacing]
set halo [ord::microns_to_dbu $macro_halo]

if {[llength $macros] != [llength $macro_roles] / 2} {
    fail "[llength $macros] macros, the plan has [expr {[llength $macro_roles] / 2}]"
}
foreach {role master} $macro_roles {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] ${role}*]
    if {[llength $found] != 1} {
        fail "role $role matches [llength $found] macros"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $master} {
        fail "$role is a [[$inst getMaster] getName], not a $master"
    }
    set orientation [dict get $macro_orientation $role]
    if {[$inst getOrient] ne $orientation} {
        fail "$role is turned [$inst getOrient], the plan has $orientation"
    }
    # The outer long side keeps the planned channel to the die edge, give or take a step of
    # the routing grid.
    if {[dict get $macro_row $role] eq "north"} {
        set edge_gap [expr {[$die yMax] - [$box yMax]}]
    } else {
        set edge_gap [expr {[$box yMin] - [$die yMin]}]
    }
    set step [ord::microns_to_dbu $macro_top_grid]
    if {$edge_gap < $channel || $edge_gap > $channel + $step} {
        fail "$role stands [um $edge_gap] um from the [dict get $macro_row $role] edge, the plan has $macro_edge_channel"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$role lies outside the core"
    }
    set top_offset [expr {fmod([ord::dbu_to_microns [$box yMax]] - $macro_top_offset, $macro_top_grid)}]
    if {$top_offset > 0.01 && $top_offset < $macro_top_grid - 0.01} {
        fail "$role has its top edge off the $macro_top_grid um grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set dx [expr {max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax], 0)}]
        set dy [expr {max([$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax], 0)}]
        if {max($dx, $dy) < $spacing} {
            fail "[$a getName] and [$b getName] stand [um [expr {max($dx, $dy)}]] um apart, under $macro_spacing"
        }
    }
}

# KEEP-OUTS
# No cell may stand within the halo of a macro.
set intruders 0
foreach inst $std_cells {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            if {$intruders < 5} {
                fail "[$inst getName] lies within the keep-out of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells within macro keep-outs"
}

# UTILIZATION
set core_area [area_um2 $core]
set macro_area 0.0
foreach macro $macros {
    set macro_area [expr {$macro_area + [area_um2 [$macro getBBox]]}]
}
set cell_area 0.0
foreach inst $std_cells {
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set outside [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization over the core: %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
puts [format "utilization over the core outside the macros: %.1f %%" [expr {100 * $outside}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f %% is off the planned %.0f %% by more than %.0f points" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}
if {$outside > $outside_utilization_limit} {
    fail [format "cells cover %.1f %% of the core outside the macros, over %.0f %%" \
        [expr {100 * $outside}] [expr {100 * $outside_utilization_limit}]]
}

# Local density on 30 um squares, counting each cell by its centre.
set bin [ord::microns_to_dbu 30.0]
array set bin_area {}
foreach inst $std_cells {
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    if {![info exists bin_area($key)]} {
        set bin_area($key) 0.0
    }
    set bin_area($key) [expr {$bin_area($key) + [area_um2 $box]}]
}
set densest 0.0
foreach key [array names bin_area] {
    set densest [expr {max($densest, $bin_area($key) / 900.0)}]
}
puts [format "densest 30 um square: %.1f %%" [expr {100 * $densest}]]
if {$densest > $local_density_limit} {
    fail [format "local density %.1f %% over %.0f %%" [expr {100 * $densest}] [expr {100 * $local_density_limit}]]
}

# PIN SIDES
proc pin_side {bterm} {
    set die [[[[ord::get_db] getChip] getBlock] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
        }
    }
    return none
}

foreach {side patterns} [list north $pins_north south $pins_south west $pins_west] {
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr matched
            set placed [pin_side $bterm]
            if {$placed ne $side} {
                fail "pin [$bterm getName] is on the $placed edge, the plan has $side"
            }
        }
        if {$matched == 0} {
            fail "no pin matches $pattern"
        }
    }
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[regexp {^\S+-(\S+)$} $signal_layers -> highest] && [[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail "the flow routes signals up to $highest, above $top_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                set layer [$sbox getTechLayer]
            } elseif {[$sbox getTechVia] ne "NULL"} {
                set layer [[$sbox getTechVia] getTopLayer]
            } else {
                set layer [[$sbox getBlockVia] getTopLayer]
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "net [$net getName] has wiring on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] ne "END_DECODE"} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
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

# Scan data pins reached from a net, through buffers and inverters.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SCD"} {
            lappend found $inst
        } elseif {$name eq "A" && [regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A flop whose data comes straight from a port, a tie cell or a register of another
# clock is the first stage of a synchronizer.
proc synchronizer_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 1
    }
    set source [$driver getInst]
    if {[string match *conb* [[$source getMaster] getName]]} {
        return 1
    }
    set clock_pin [$source findITerm CLK]
    expr {$clock_pin ne "NULL" && [clock_port $clock_pin] ne $clock}
}

set scan_flops 0
set plain_flops 0
set clock_of [dict create]
foreach inst $std_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        incr scan_flops
        dict set clock_of $inst [clock_port [$inst findITerm CLK]]
    } elseif {[regexp {^sky130_fd_sc_hd__df} $master]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fail "$plain_flops flops are not scan flops"
}

set chain_count [expr {$scan_core_chains + 1}]
set core_lengths {}
set chained 0
set coder_flops [llength [lsearch -all [dict values $clock_of] coder_clk]]
for {set index 0} {$index < $chain_count} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        fail "chain $index has no scan_in or scan_out port"
        continue
    }
    set expected [expr {$index == 0 ? "coder_clk" : "core_clk"}]
    set net [$in_port getNet]
    set length 0
    set last ""
    set broken 0
    while {$net ne "NULL" && ![reaches_port $net "scan_out\[$index\]"]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
            set broken 1
            break
        }
        set last [lindex $loads 0]
        incr length
        if {[dict get $clock_of $last] ne $expected} {
            fail "chain $index holds [$last getName], clocked by [dict get $clock_of $last], not $expected"
        }
        set net [[$last findITerm Q] getNet]
        if {$length > 100000} break
    }
    if {$broken} continue
    if {$last eq ""} {
        fail "chain $index holds no flop"
        continue
    }
    if {[synchronizer_first_stage $last $expected]} {
        fail "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
    puts "scan chain $index: $length flops, $expected"
    incr chained $length
    if {$index == 0} {
        if {$length != $coder_flops} {
            fail "chain 0 holds $length flops of $coder_flops on coder_clk"
        }
    } else {
        lappend core_lengths $length
    }
}
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains differ by more than one flop: $core_lengths"
}
if {$chained != $scan_flops} {
    fail "the chains hold $chained of $scan_flops scan flops"
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    fail "more than $chain_count scan inputs"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
