source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/power.tcl
source [file dirname [info script]]/lib/scan.tcl
source [file dirname [info script]]/lib/checks.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints_checked

# OUTLINE
# The core holds whole rows and sites, on the site grid of the die.
set site_width 0.46
set row_height 2.72
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set sites [expr {int(($die_width - 2 * $core_x) / $site_width)}]
set rows [expr {int(($die_height - 2 * $core_y) / $row_height)}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $sites * $site_width}] [expr {$core_y + $rows * $row_height}]]
source $platform_dir/make_tracks.tcl

# MACROS AND PINS
source [file dirname [info script]]/$design_top/floorplan.tcl
check_macros

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# The wrappers drive the SRAM address and mask pins from a buf_8, which must stand beside
# its pin and which no step may resize or remove.
place_macro_pin_buffers
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {[regexp {^(addr|wmask)} [[$iterm getMTerm] getName]] && [pin_buffer $iterm] ne ""} {
            [pin_buffer $iterm] setDoNotTouch 1
        }
    }
}

# POWER GRID
build_power_grid

# SCAN
swap_scan_flops

# CHANNELS
# Soft blockages keep logic out of the channels beside the macros and out of their mouths,
# where the routes to the macro pins gather. Repair may still put buffers there.
add_channel_blockages

check_supplies floorplan
save_stage 2_floorplan
