# FLOORPLAN
# The outline is derived in the plan from the macro area and the measured cell area.
set die_width 5310.0
set die_height 1061.0
set core_margin 5.0

set macro_edge_channel 40.0     ;# macro to die edge, for the pins on the outer long side
set macro_spacing 60.0          ;# least distance between two macros
set macro_halo 10.0             ;# rows kept clear around each macro, room for its ring
set macro_top_grid 6.9          ;# macro top edges sit this far apart ...
set macro_top_offset 0.8        ;# ... plus this offset, which routed best beside the SRAMs
set cin_gap 420.0               ;# free stretch of the north row west of the slot grid
set output_gap 600.0            ;# free stretch of the south row east of the centre, over the smp pins

# Macro roles. Each is a wrapper instance inside u_core that holds one SRAM named u_macro.
# The row and order follow the data flow: slot grid and working banks on the north edge,
# filter state and coefficients on the south edge around the output stage.
set macro_roles {
    u_core.u_slot_grid_ram0 sky130_sram_2kbyte_1rw1r_32x512_8
    u_core.u_slot_grid_ram1 sky130_sram_2kbyte_1rw1r_32x512_8
    u_core.u_work_ram0      sky130_sram_1kbyte_1rw1r_32x256_8
    u_core.u_work_ram1      sky130_sram_1kbyte_1rw1r_32x256_8
    u_core.u_filter_ram0    sky130_sram_2kbyte_1rw1r_32x512_8
    u_core.u_filter_ram1    sky130_sram_2kbyte_1rw1r_32x512_8
    u_core.u_filter_ram2    sky130_sram_2kbyte_1rw1r_32x512_8
    u_core.u_coef_ram       sky130_sram_1kbyte_1rw1r_32x256_8
}

# Row per role. North is the coder side of the strip, south the up-converter side.
set macro_row {
    u_core.u_slot_grid_ram0 north
    u_core.u_slot_grid_ram1 north
    u_core.u_work_ram0      north
    u_core.u_work_ram1      north
    u_core.u_filter_ram0    south
    u_core.u_filter_ram1    south
    u_core.u_filter_ram2    south
    u_core.u_coef_ram       south
}

# Orientation per role. In R0 the RW port (port 0) is on the macro's south edge and the
# read port (port 1) on its north edge. Each macro turns its busier port to the centre band:
# the read port for slot grid, working banks and filter state, the RW port for the
# coefficients, which the filter reads on both ports.
set macro_orientation {
    u_core.u_slot_grid_ram0 MX
    u_core.u_slot_grid_ram1 MX
    u_core.u_work_ram0      MX
    u_core.u_work_ram1      MX
    u_core.u_filter_ram0    R0
    u_core.u_filter_ram1    R0
    u_core.u_filter_ram2    R0
    u_core.u_coef_ram       MX
}

# Pin sides, as port name patterns per die edge.
set pins_north {cin_valid cin_data* cin_ready}
set pins_west {core_clk coder_clk core_rst_n coder_rst_n sym_strobe scan_en test_mode scan_in* scan_out*}
set pins_south {smp_*}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# POWER GRID
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.14
set strap_offset 13.57
set ring_width 1.6
set ring_spacing 1.0
set ring_offset 1.5

# PLACEMENT
set tap_distance 14
set placement_density 0.30
set utilization_target 0.44     ;# cells and macros over the core, as planned
set utilization_tolerance 0.03
set outside_utilization_limit 0.15  ;# cells over the core outside the macros
set local_density_limit 0.60    ;# any 30 um square, leaving room for ECO upsizing
set mouth_depth 20.0            ;# soft blockage in front of each channel between macros
set max_fanout 20               ;# for the repair of wide nets, not a sign-off limit

# The tie cell and and2_0 draw npc close to their sides, and break npc.2 beside some
# cells and decap fill. Every legalization keeps a site free on both sides of them,
# which only fill_1 can take.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# SCAN
set scan_core_chains 7          ;# chains 1 to 7, core_clk; chain 0 holds coder_clk

# TIMING CORNERS
# Setup at the slow corner with the largest wire values, hold at the fast one with the
# smallest, as in sign-off.
set timing_corners {ss_100C_1v60 ff_n40C_1v95}
set extraction_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.10         ;# ns, at the slow corner
set setup_margin 0.30           ;# ns kept in hand at ss for the wires still to come
set hold_margin 0.12            ;# ns kept in hand at ff

# ROUTING
# Met5 over the block belongs to the chip.
set signal_layers met1-met4
set clock_layers met3-met4
set top_layer met4
set layer_adjustments {met1 0.40 met2 0.30 met3 0.20 met4 0.15}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30           ;# percent kept under the antenna ratios

# Antennas are cured by diodes on the global routes and by metal bridges in the router.
# Both tools would otherwise add load gates and repeaters taken from the cell LEF, where the
# banned drive-1 buffer is still drawn, and the antenna repair did add buf_1 load gates.
set antenna_repair_options {-diode_only}
set detail_route_options {-bridge_antennas}

# FILL
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
