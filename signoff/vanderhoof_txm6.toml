include = ["signoff/vanderhoof_txm6.limits.toml", "signoff/vanderhoof_txm_common.toml",
    "signoff/vanderhoof_txm6_power.toml"]
design = "designs/vanderhoof_txm6.json"

# A scratch build is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/vanderhoof_txm6/synth/vanderhoof_txm6.v"
def = "$build/vanderhoof_txm6/final.def"
gds = "$build/vanderhoof_txm6/final.gds"

# SECOND BENCH
# The clock-gate check binds a monitor into each gate cell, so it runs in a bench of its
# own, on the derivative's workload, enables, core resets and reset phases. The bank check
# binds into the filter and the configuration, and fails a run in which a carrier's active
# bank is copied during its own filter pass. It finds neither module in the mutants' flat
# netlist and is left out there.
[[extra_bench]]
top = "vanderhoof_txm_tb"
files = ["tb/txm_gate_check.sv", "tb/txm_level_bank_check.sv", "tb/vanderhoof_txm_tb.sv"]
defines = { TXM_SIX_CARRIERS = 1 }
timescale = "1ns/1ps"
plusargs = ["+test=six_workload", "+test=six_enable", "+test=six_reset_cut", "+test=six_reset_phase"]

# UPDATED KIT
# The block is built on the updated kit from synthesis on: Liberty without the banned cells
# and extraction rules with met1 to met4 capacitance raised by 10%, both derived from the
# installed kit by make kit. No library of the banned cells stands beside them, so a
# netlist that holds one cannot link.
[[corner]]
name = "ss_100C_1v60"
lib = ["$build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "$build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["$build/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "$build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["$build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "$build/kit/rules.openrcx.sky130A.min.calibre"

# ABSTRACT OF RELEASE 1.2
# The routed DEF of the 1.2 commit, whose abstract chip integration holds.
[frozen]
start = "$build/released/v1.2/build/vanderhoof_txm6/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The derivative is laid out again from synthesis on the mended RTL with the output level, but chip integration already holds its abstract from release 1.2. The cells and wires are new, while the ports, pins, pin order and outline stay as they were given."

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy of the kit LEF with antenna gate areas on the inputs, so the antenna check sees them
lef = "$build/vanderhoof_txm6/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with antenna gate areas on the inputs, so the antenna check sees them
lef = "$build/vanderhoof_txm6/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.read_gray", "u_core.u_fifo.read_running"]
reason = "Gray-coded FIFO pointers and the read side's running flag, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.storage"]
reason = "FIFO words, taken by the core side only below the synchronized write pointer, so an entry is stable when it is read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "coder_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in its own clock and a flush synchronizer in the other"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "coder_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from the pins past their synchronizers, and the tester holds them steady while it shifts"
