# Usage: sta -no_splash -exit scripts/check_clock_arrival.tcl
# Environment: BLOCK_DIR (final.v, final_CORNER.spef, views/), optional DESIGN_TOP (by
# default vanderhoof_txm), SDC_FILE, KIT_LIB_DIR (the cell Liberty, by default the installed
# kit's), SKEW_LIMIT_NS and CAPTURE_SKEW_LIMIT_NS.
set block_dir $::env(BLOCK_DIR)
set design_top vanderhoof_txm
if {[info exists ::env(DESIGN_TOP)]} {
    set design_top $::env(DESIGN_TOP)
}
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists ::env(KIT_LIB_DIR)]} {
    set kit_lib_dir $::env(KIT_LIB_DIR)
}

# LIMITS
# Skew over all registers of one clock. The port budgets count from the mean arrival, so a
# register far from it eats into a port path; half a nanosecond stays well inside the slack
# of every port path at the slow corner.
set skew_limit 0.5
if {[info exists ::env(SKEW_LIMIT_NS)]} {
    set skew_limit $::env(SKEW_LIMIT_NS)
}
# Skew between an SRAM clock pin and the registers that capture its read data. It counts
# against the half period that a read has after the falling edge.
set capture_skew_limit 0.3
if {[info exists ::env(CAPTURE_SKEW_LIMIT_NS)]} {
    set capture_skew_limit $::env(CAPTURE_SKEW_LIMIT_NS)
}

set passed 0
set failed 0
proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $text"
    } else {
        incr failed
        puts "FAIL $text"
    }
}

# Registers reached from the pins through at most four cells without a clock pin.
proc capture_registers {pins} {
    set registers [dict create]
    set front $pins
    for {set depth 0} {$depth < 5 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach pin $front {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                set cell_name [get_full_name $cell]
                if {[llength [get_pins -quiet $cell_name/CLK]] > 0} {
                    dict set registers $cell_name $cell
                } elseif {$depth < 4} {
                    lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
                }
            }
        }
        set front $next
    }
    dict values $registers
}

# DESIGN
# The block's floorplan settings give the number of SRAMs.
source flow/$design_top/setup.tcl
set macro_count [expr {[llength $macro_roles] / 2}]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $block_dir/views/*.lib] {
    read_liberty $lib
}
read_verilog $block_dir/final.v
link_design $design_top
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc_file constraints/vanderhoof_txm.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
source $sdc_file
set_propagated_clock [all_clocks]

foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    # CORNER
    read_liberty -corner default $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_spef $block_dir/final_$corner.spef

    # REGISTERS BY CLOCK
    foreach clock {core_clk coder_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {[llength $arrivals] == 0} {
            verdict 0 "$corner $clock: no register clock pin found"
            continue
        }
        set arrivals [lsort -real $arrivals]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$high - $low}]
        verdict [expr {$skew <= $skew_limit}] [format "%s %s: %d clock pins, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, limit %.3f" \
            $corner $clock [llength $arrivals] $low $high $mean $skew $skew_limit]
    }

    # SRAM CLOCK PINS AND THEIR CAPTURE REGISTERS
    set macros [get_cells -hierarchical *u_macro]
    if {[llength $macros] != $macro_count} {
        verdict 0 "$corner: [llength $macros] SRAM macros found, $macro_count expected"
    }
    foreach macro $macros {
        set name [get_full_name $macro]
        set wrapper [string range $name 0 [expr {[string length $name] - [string length ".u_macro"] - 1}]]
        foreach port {0 1} {
            set macro_arrival [get_property [get_pins $name/clk$port] arrival_max_rise]
            # The registers that capture the read data are found by following the nets,
            # since synthesis may name them after the nets that they drive.
            set captures [capture_registers [get_pins -quiet $name/dout$port*]]
            set worst 0.0
            foreach capture $captures {
                set pin [get_pins [get_full_name $capture]/CLK]
                set difference [expr {abs([get_property $pin arrival_max_rise] - $macro_arrival)}]
                if {$difference > $worst} {
                    set worst $difference
                }
            }
            if {$port == 1 && [llength $captures] == 0} {
                verdict 0 "$corner $wrapper port 1: no capture register found"
                continue
            }
            if {[llength $captures] == 0} {
                continue
            }
            verdict [expr {$worst <= $capture_skew_limit}] [format "%s %s port %d: macro clock %.3f ns, %d capture registers within %.3f ns, limit %.3f" \
                $corner $wrapper $port $macro_arrival [llength $captures] $worst $capture_skew_limit]
        }
    }
}

puts "clock arrival: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
