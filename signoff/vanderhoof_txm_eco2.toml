include = ["signoff/vanderhoof_txm.limits.toml", "signoff/vanderhoof_txm_common.toml", "signoff/vanderhoof_txm_block.toml",
    "signoff/vanderhoof_txm_power.toml"]
name = "vanderhoof_txm_eco2"
design = "designs/vanderhoof_txm_eco2.json"

# The patched RTL, synthesized on the updated kit, is the reference of equivalence, and the
# design file names the patched copy of the RTL that make writes.
[files]
synth = "build/vanderhoof_txm_eco2/synth/vanderhoof_txm.v"
def = "build/vanderhoof_txm_eco2/final.def"
gds = "build/vanderhoof_txm_eco2/final.gds"

# SECOND AND THIRD BENCHES
# The clock-gate check binds a monitor into each gate cell, so it runs in a bench of its
# own. The released cases that the main bench leaves out for the level cases run in a third.
# Both take the bank check, which binds into the filter and the configuration and fails a
# run in which a carrier's active bank is copied during its own filter pass. It finds
# neither module in the mutants' flat netlist and is left out there.
[[extra_bench]]
top = "vanderhoof_txm_tb"
files = ["tb/txm_gate_check.sv", "tb/txm_level_bank_check.sv", "tb/vanderhoof_txm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_phase", "+test=workload", "+test=enable", "+test=level_carriers"]

[[extra_bench]]
top = "vanderhoof_txm_tb"
files = ["tb/txm_level_bank_check.sv", "tb/vanderhoof_txm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=underrun", "+test=reset_coder", "+test=strobe", "+test=malformed", "+test=narrow"]

# UPDATED KIT
# Every cell of the patch and of its repair comes from the updated kit, and the patched RTL
# is synthesized on it, so no library of the banned cells stands beside the derived one.
[[corner]]
name = "ss_100C_1v60"
lib = ["build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["build/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "build/kit/rules.openrcx.sky130A.min.calibre"

# KIT ECO LAYOUT
# Macros and the power grid have no item here, so scripts/check_eco.py compares them.
[frozen]
start = "build/vanderhoof_txm_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The level is taken by a functional ECO on the layout that chip integration already has. The logic changes and new cells are placed, but the ports, pins, pin order and outline stay as they were given."

# ECO BOUNDS
# Added, removed and resized cells stay within 6% of the kit ECO's placed cells, which are the
# ECO's placed cells less those added plus those removed, as the flow's count step and the ECO
# check count them. A cell that keeps its name and master keeps its place: the count step and
# the ECO check fail on any such move, and the bound below holds the moved cells to those that
# were resized.
[[goal]]
figure = "eco2_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 6

[[goal]]
figure = "eco2_moved_beyond_resized"
value = "cells_moved - cells_resized"
max = 0
