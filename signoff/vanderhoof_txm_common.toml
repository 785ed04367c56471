# MODES
[[mode]]
name = "func"
sdc = ["constraints/vanderhoof_txm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vanderhoof_txm.sdc"]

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

# SRAM PINS
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM views limit slew on address and mask pins to 0.04 ns, which no cell of the kit meets at the slow corner; each pin is driven by a buf_8 fixed beside it"

# DENSITY
# The kit's density rules run with the rest of the rule deck on every whole run. The blocks
# hold no fill: the chip fills over them around the abstract's obstructions.
[decks]
density = true
