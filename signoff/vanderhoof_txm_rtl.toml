# RELEASED RTL
# The eight-carrier block as released, for the frozen design and the kit ECO, whose logic is
# unchanged.
design = "design.json"

# SECOND BENCH
# The core reset at phases across a coder period, and the clock-gate check, which binds a
# monitor into each gate cell. A bench that binds into the design cannot be the main one.
[[extra_bench]]
top = "vanderhoof_txm_tb"
files = ["tb/txm_gate_check.sv", "tb/vanderhoof_txm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_phase", "+test=workload", "+test=enable"]
