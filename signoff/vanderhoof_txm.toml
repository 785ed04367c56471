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
