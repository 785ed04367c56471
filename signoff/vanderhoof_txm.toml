include = "signoff/vanderhoof_txm.limits.toml"
design = "design.json"

[files]
synth = "build/vanderhoof_txm/synth/vanderhoof_txm.v"
def = "build/vanderhoof_txm/layout/final.def"
gds = "build/vanderhoof_txm/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vanderhoof_txm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vanderhoof_txm.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# PORT BUDGETS IN SHIFT
# Scan ports get a quarter of the shift period on each side, which leaves the tester and the
# chip's scan routing 10 ns at the 40 ns shift clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

# The functional budgets are kept in shift, where they are far easier at 40 ns.
[[timing.port]]
name = ["cin_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["sym_strobe"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
output_ns = [0.0, 5.7]
