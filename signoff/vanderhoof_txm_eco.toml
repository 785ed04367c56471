include = ["signoff/vanderhoof_txm.limits.toml", "signoff/vanderhoof_txm_common.toml", "signoff/vanderhoof_txm_block.toml",
    "signoff/vanderhoof_txm_rtl.toml", "signoff/vanderhoof_txm_power.toml"]
name = "vanderhoof_txm_eco"

# The logic is unchanged, so equivalence is proved against the frozen synthesized netlist.
[files]
synth = "build/vanderhoof_txm/synth/vanderhoof_txm.v"
def = "build/vanderhoof_txm_eco/final.def"
gds = "build/vanderhoof_txm_eco/final.gds"

# UPDATED KIT
# Liberty without the banned cells, and extraction rules with met1 to met4 capacitance
# raised by 10%, both derived from the installed kit at build time. The banned cells stay
# readable from a library of their own, since the synthesized netlist and the frozen start,
# against which equivalence and the frozen logic are proved, still hold them.
# scripts/check_eco.py refuses any banned cell in the ECO layout.
[[corner]]
name = "ss_100C_1v60"
lib = ["build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib"]
extra_lib = ["build/kit/banned_cells_ss_100C_1v60.lib"]
rcx = "build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["build/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"]
extra_lib = ["build/kit/banned_cells_tt_025C_1v80.lib"]
rcx = "build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
extra_lib = ["build/kit/banned_cells_ff_n40C_1v95.lib"]
rcx = "build/kit/rules.openrcx.sky130A.min.calibre"

# FROZEN DESIGN
# Macros and the power grid have no item here, so scripts/check_eco.py compares them.
[frozen]
start = "build/vanderhoof_txm/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "The kit update is taken by ECO on the signed-off layout. Banned cells are swapped and a few cells are resized, buffered or moved, so the logic, ports, pins, pin order and outline that chip integration was given stay as they are."

# ECO BOUNDS
# No swap adds or removes an instance, so added and removed cells alone stay within 5% of the
# frozen count, which is the ECO's placed cells less those added plus those removed. The
# frozen check counts a swap as a resize, and a swapped cell that the legalizer shifted as a
# move, so the whole 5% test is scripts/check_eco.py.
[[goal]]
figure = "eco_added_removed_pct"
value = "100 * (cells_added + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 5
