# LEVEL ECO SETTINGS
# Slack kept in hand, setup at ss and hold at ff. Before routing the changed nets are
# estimates, so setup keeps more there, and hold is left to the routed repair but for
# what already fails.
set eco2_placed_setup_margin 0.30
set eco2_placed_hold_margin 0.0
set eco2_routed_setup_margin 0.51
set eco2_routed_hold_margin 0.05   ;# the flow reads OpenRCX as sign-off does, within a few ps
set eco2_design_rule_margin 10     ;# percent kept under the slew and capacitance limits, for sign-off's own extraction
set eco2_change_limit 0.06          ;# added, removed and resized cells, as a share of the kit ECO's
set eco2_new_cell_density 0.6      ;# the placer's target where it spreads the new cells
set eco2_new_cell_padding 1         ;# sites kept free either side of a new cell while it spreads
set eco2_clock_leaf_reach 60.0      ;# um from a leaf buffer within which a new flop may join its leaf
set eco2_clock_leaf_extra 0         ;# clock pins a leaf may take beyond the tree's largest leaf
set eco2_clock_leaf_growth 4        ;# new flops that one existing leaf may take
set eco2_clock_new_leaf_pins 16     ;# clock pins of a new leaf at most
set eco2_clock_branch_leaves 64      ;# new leaves on one new branch buffer at most
set eco2_clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16   ;# a new leaf, as the tree's own leaves
set eco2_scan_in_buffer sky130_fd_sc_hd__buf_4      ;# beside each scan input pin of chains 1 to 7

# CLOCK TRIM
# clkdlybuf4s18_2 is the kit's fastest delay cell. In front of a clkbuf_16 leaf it adds about
# 0.34 ns at ss and 0.13 ns at ff, less than the kept registers' spread at either corner.
set eco2_trim_delay_cell sky130_fd_sc_hd__clkdlybuf4s18_2
set eco2_trim_tolerance 0.02        ;# ns outside the kept registers' range that a new leaf may stay
set eco2_trim_spread_limit 0.50     ;# ns over all core_clk registers, the clock arrival check's limit
