design = "design.json"

# SECOND BENCH
# The core reset at phases across a coder period, and the clock-gate check, which binds a
# monitor into each gate cell. A bench that binds into the design cannot be the main one.
[[extra_bench]]
top = "vanderhoof_txm_tb"
files = ["tb/txm_gate_check.sv", "tb/vanderhoof_txm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_phase", "+test=workload", "+test=enable"]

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
# run-time copy of the kit LEF with antenna gate areas on the inputs, so the antenna check sees them
lef = "build/vanderhoof_txm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with antenna gate areas on the inputs, so the antenna check sees them
lef = "build/vanderhoof_txm/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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

# SRAM PINS
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM views limit slew on address and mask pins to 0.04 ns, which no cell of the kit meets at the slow corner; each pin is driven by a buf_8 fixed beside it"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.read_running"]
reason = "Gray-coded FIFO pointers and the read side's running flag, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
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

# POWER
# The chip feeds the block from horizontal met5 straps at a 180 um pitch, the first 90 um
# above the south edge. Each feed point is where one of them crosses a met4 strap of the net.
[power]
sources.vccd1 = [
    ["met4", 11.50, 90.0], ["met4", 32.20, 90.0], ["met4", 737.84, 90.0], ["met4", 764.98, 90.0], ["met4", 1470.62, 90.0], ["met4", 1497.76, 90.0],
    ["met4", 1524.90, 90.0], ["met4", 1552.04, 90.0], ["met4", 1579.18, 90.0], ["met4", 1606.32, 90.0], ["met4", 1633.46, 90.0], ["met4", 1660.60, 90.0],
    ["met4", 1687.74, 90.0], ["met4", 1714.88, 90.0], ["met4", 1742.02, 90.0], ["met4", 1769.16, 90.0], ["met4", 1796.30, 90.0], ["met4", 1823.44, 90.0],
    ["met4", 1850.58, 90.0], ["met4", 1877.72, 90.0], ["met4", 1904.86, 90.0], ["met4", 1932.00, 90.0], ["met4", 1959.14, 90.0], ["met4", 1986.28, 90.0],
    ["met4", 2013.42, 90.0], ["met4", 2040.56, 90.0], ["met4", 2067.70, 90.0], ["met4", 2094.84, 90.0], ["met4", 2121.98, 90.0], ["met4", 2149.12, 90.0],
    ["met4", 2176.26, 90.0], ["met4", 2203.40, 90.0], ["met4", 2230.54, 90.0], ["met4", 2257.68, 90.0], ["met4", 2773.34, 90.0], ["met4", 2800.48, 90.0],
    ["met4", 2827.62, 90.0], ["met4", 2854.76, 90.0], ["met4", 2881.90, 90.0], ["met4", 2909.04, 90.0], ["met4", 2936.18, 90.0], ["met4", 2963.32, 90.0],
    ["met4", 2990.46, 90.0], ["met4", 3017.60, 90.0], ["met4", 3044.74, 90.0], ["met4", 3071.88, 90.0], ["met4", 3099.02, 90.0], ["met4", 3126.16, 90.0],
    ["met4", 3153.30, 90.0], ["met4", 3180.44, 90.0], ["met4", 3207.58, 90.0], ["met4", 3234.72, 90.0], ["met4", 3261.86, 90.0], ["met4", 3289.00, 90.0],
    ["met4", 3316.14, 90.0], ["met4", 3343.28, 90.0], ["met4", 3370.42, 90.0], ["met4", 3397.56, 90.0], ["met4", 3424.70, 90.0], ["met4", 3451.84, 90.0],
    ["met4", 3478.98, 90.0], ["met4", 3506.12, 90.0], ["met4", 3533.26, 90.0], ["met4", 3560.40, 90.0], ["met4", 3587.54, 90.0], ["met4", 3614.68, 90.0],
    ["met4", 3641.82, 90.0], ["met4", 3668.96, 90.0], ["met4", 3696.10, 90.0], ["met4", 3723.24, 90.0], ["met4", 3750.38, 90.0], ["met4", 3777.52, 90.0],
    ["met4", 3804.66, 90.0], ["met4", 3831.80, 90.0], ["met4", 3858.94, 90.0], ["met4", 3886.08, 90.0], ["met4", 3913.22, 90.0], ["met4", 3940.36, 90.0],
    ["met4", 3967.50, 90.0], ["met4", 3994.64, 90.0], ["met4", 4021.78, 90.0], ["met4", 4048.92, 90.0], ["met4", 4076.06, 90.0], ["met4", 4808.84, 90.0],
    ["met4", 4835.98, 90.0], ["met4", 5541.62, 90.0], ["met4", 11.50, 270.0], ["met4", 32.20, 270.0], ["met4", 737.84, 270.0], ["met4", 764.98, 270.0],
    ["met4", 1470.62, 270.0], ["met4", 1497.76, 270.0], ["met4", 1524.90, 270.0], ["met4", 1552.04, 270.0], ["met4", 1579.18, 270.0], ["met4", 1606.32, 270.0],
    ["met4", 1633.46, 270.0], ["met4", 1660.60, 270.0], ["met4", 1687.74, 270.0], ["met4", 1714.88, 270.0], ["met4", 1742.02, 270.0], ["met4", 1769.16, 270.0],
    ["met4", 1796.30, 270.0], ["met4", 1823.44, 270.0], ["met4", 1850.58, 270.0], ["met4", 1877.72, 270.0], ["met4", 1904.86, 270.0], ["met4", 1932.00, 270.0],
    ["met4", 1959.14, 270.0], ["met4", 1986.28, 270.0], ["met4", 2013.42, 270.0], ["met4", 2040.56, 270.0], ["met4", 2067.70, 270.0], ["met4", 2094.84, 270.0],
    ["met4", 2121.98, 270.0], ["met4", 2149.12, 270.0], ["met4", 2176.26, 270.0], ["met4", 2203.40, 270.0], ["met4", 2230.54, 270.0], ["met4", 2257.68, 270.0],
    ["met4", 2773.34, 270.0], ["met4", 2800.48, 270.0], ["met4", 2827.62, 270.0], ["met4", 2854.76, 270.0], ["met4", 2881.90, 270.0], ["met4", 2909.04, 270.0],
    ["met4", 2936.18, 270.0], ["met4", 2963.32, 270.0], ["met4", 2990.46, 270.0], ["met4", 3017.60, 270.0], ["met4", 3044.74, 270.0], ["met4", 3071.88, 270.0],
    ["met4", 3099.02, 270.0], ["met4", 3126.16, 270.0], ["met4", 3153.30, 270.0], ["met4", 3180.44, 270.0], ["met4", 3207.58, 270.0], ["met4", 3234.72, 270.0],
    ["met4", 3261.86, 270.0], ["met4", 3289.00, 270.0], ["met4", 3316.14, 270.0], ["met4", 3343.28, 270.0], ["met4", 3370.42, 270.0], ["met4", 3397.56, 270.0],
    ["met4", 3424.70, 270.0], ["met4", 3451.84, 270.0], ["met4", 3478.98, 270.0], ["met4", 3506.12, 270.0], ["met4", 3533.26, 270.0], ["met4", 3560.40, 270.0],
    ["met4", 3587.54, 270.0], ["met4", 3614.68, 270.0], ["met4", 3641.82, 270.0], ["met4", 3668.96, 270.0], ["met4", 3696.10, 270.0], ["met4", 3723.24, 270.0],
    ["met4", 3750.38, 270.0], ["met4", 3777.52, 270.0], ["met4", 3804.66, 270.0], ["met4", 3831.80, 270.0], ["met4", 3858.94, 270.0], ["met4", 3886.08, 270.0],
    ["met4", 3913.22, 270.0], ["met4", 3940.36, 270.0], ["met4", 3967.50, 270.0], ["met4", 3994.64, 270.0], ["met4", 4021.78, 270.0], ["met4", 4048.92, 270.0],
    ["met4", 4076.06, 270.0], ["met4", 4808.84, 270.0], ["met4", 4835.98, 270.0], ["met4", 5541.62, 270.0], ["met4", 11.50, 450.0], ["met4", 32.20, 450.0],
    ["met4", 737.84, 450.0], ["met4", 764.98, 450.0], ["met4", 1470.62, 450.0], ["met4", 1497.76, 450.0], ["met4", 1524.90, 450.0], ["met4", 1552.04, 450.0],
    ["met4", 1579.18, 450.0], ["met4", 1606.32, 450.0], ["met4", 1633.46, 450.0], ["met4", 1660.60, 450.0], ["met4", 1687.74, 450.0], ["met4", 1714.88, 450.0],
    ["met4", 1742.02, 450.0], ["met4", 1769.16, 450.0], ["met4", 1796.30, 450.0], ["met4", 1823.44, 450.0], ["met4", 1850.58, 450.0], ["met4", 1877.72, 450.0],
    ["met4", 1904.86, 450.0], ["met4", 1932.00, 450.0], ["met4", 1959.14, 450.0], ["met4", 1986.28, 450.0], ["met4", 2013.42, 450.0], ["met4", 2040.56, 450.0],
    ["met4", 2067.70, 450.0], ["met4", 2094.84, 450.0], ["met4", 2121.98, 450.0], ["met4", 2149.12, 450.0], ["met4", 2176.26, 450.0], ["met4", 2203.40, 450.0],
    ["met4", 2230.54, 450.0], ["met4", 2257.68, 450.0], ["met4", 2284.82, 450.0], ["met4", 2311.96, 450.0], ["met4", 2339.10, 450.0], ["met4", 2366.24, 450.0],
    ["met4", 2393.38, 450.0], ["met4", 2420.52, 450.0], ["met4", 2447.66, 450.0], ["met4", 2474.80, 450.0], ["met4", 2501.94, 450.0], ["met4", 2529.08, 450.0],
    ["met4", 2556.22, 450.0], ["met4", 2583.36, 450.0], ["met4", 2610.50, 450.0], ["met4", 2637.64, 450.0], ["met4", 2664.78, 450.0], ["met4", 2691.92, 450.0],
    ["met4", 2719.06, 450.0], ["met4", 2746.20, 450.0], ["met4", 2773.34, 450.0], ["met4", 2800.48, 450.0], ["met4", 2827.62, 450.0], ["met4", 2854.76, 450.0],
    ["met4", 2881.90, 450.0], ["met4", 2909.04, 450.0], ["met4", 2936.18, 450.0], ["met4", 2963.32, 450.0], ["met4", 2990.46, 450.0], ["met4", 3017.60, 450.0],
    ["met4", 3044.74, 450.0], ["met4", 3071.88, 450.0], ["met4", 3099.02, 450.0], ["met4", 3126.16, 450.0], ["met4", 3153.30, 450.0], ["met4", 3180.44, 450.0],
    ["met4", 3207.58, 450.0], ["met4", 3234.72, 450.0], ["met4", 3261.86, 450.0], ["met4", 3289.00, 450.0], ["met4", 3316.14, 450.0], ["met4", 3343.28, 450.0],
    ["met4", 3370.42, 450.0], ["met4", 3397.56, 450.0], ["met4", 3424.70, 450.0], ["met4", 3451.84, 450.0], ["met4", 3478.98, 450.0], ["met4", 3506.12, 450.0],
    ["met4", 3533.26, 450.0], ["met4", 3560.40, 450.0], ["met4", 3587.54, 450.0], ["met4", 3614.68, 450.0], ["met4", 3641.82, 450.0], ["met4", 3668.96, 450.0],
    ["met4", 3696.10, 450.0], ["met4", 3723.24, 450.0], ["met4", 3750.38, 450.0], ["met4", 3777.52, 450.0], ["met4", 3804.66, 450.0], ["met4", 3831.80, 450.0],
    ["met4", 3858.94, 450.0], ["met4", 3886.08, 450.0], ["met4", 3913.22, 450.0], ["met4", 3940.36, 450.0], ["met4", 3967.50, 450.0], ["met4", 3994.64, 450.0],
    ["met4", 4021.78, 450.0], ["met4", 4048.92, 450.0], ["met4", 4076.06, 450.0], ["met4", 4808.84, 450.0], ["met4", 4835.98, 450.0], ["met4", 5541.62, 450.0],
    ["met4", 32.20, 630.0], ["met4", 59.34, 630.0], ["met4", 86.48, 630.0], ["met4", 113.62, 630.0], ["met4", 140.76, 630.0], ["met4", 167.90, 630.0],
    ["met4", 195.04, 630.0], ["met4", 222.18, 630.0], ["met4", 249.32, 630.0], ["met4", 276.46, 630.0], ["met4", 303.60, 630.0], ["met4", 330.74, 630.0],
    ["met4", 357.88, 630.0], ["met4", 385.02, 630.0], ["met4", 412.16, 630.0], ["met4", 439.30, 630.0], ["met4", 466.44, 630.0], ["met4", 493.58, 630.0],
    ["met4", 520.72, 630.0], ["met4", 547.86, 630.0], ["met4", 575.00, 630.0], ["met4", 602.14, 630.0], ["met4", 629.28, 630.0], ["met4", 656.42, 630.0],
    ["met4", 683.56, 630.0], ["met4", 710.70, 630.0], ["met4", 737.84, 630.0], ["met4", 764.98, 630.0], ["met4", 792.12, 630.0], ["met4", 819.26, 630.0],
    ["met4", 846.40, 630.0], ["met4", 873.54, 630.0], ["met4", 900.68, 630.0], ["met4", 927.82, 630.0], ["met4", 954.96, 630.0], ["met4", 982.10, 630.0],
    ["met4", 1009.24, 630.0], ["met4", 1036.38, 630.0], ["met4", 1063.52, 630.0], ["met4", 1090.66, 630.0], ["met4", 1117.80, 630.0], ["met4", 1144.94, 630.0],
    ["met4", 1172.08, 630.0], ["met4", 1199.22, 630.0], ["met4", 1226.36, 630.0], ["met4", 1253.50, 630.0], ["met4", 1280.64, 630.0], ["met4", 1307.78, 630.0],
    ["met4", 1334.92, 630.0], ["met4", 1362.06, 630.0], ["met4", 1389.20, 630.0], ["met4", 1416.34, 630.0], ["met4", 1443.48, 630.0], ["met4", 1470.62, 630.0],
    ["met4", 1497.76, 630.0], ["met4", 1524.90, 630.0], ["met4", 1552.04, 630.0], ["met4", 1579.18, 630.0], ["met4", 1606.32, 630.0], ["met4", 1633.46, 630.0],
    ["met4", 1660.60, 630.0], ["met4", 1687.74, 630.0], ["met4", 1714.88, 630.0], ["met4", 1742.02, 630.0], ["met4", 1769.16, 630.0], ["met4", 1796.30, 630.0],
    ["met4", 1823.44, 630.0], ["met4", 1850.58, 630.0], ["met4", 1877.72, 630.0], ["met4", 1904.86, 630.0], ["met4", 1932.00, 630.0], ["met4", 1959.14, 630.0],
    ["met4", 1986.28, 630.0], ["met4", 2013.42, 630.0], ["met4", 2040.56, 630.0], ["met4", 2067.70, 630.0], ["met4", 2094.84, 630.0], ["met4", 2121.98, 630.0],
    ["met4", 2149.12, 630.0], ["met4", 2176.26, 630.0], ["met4", 2203.40, 630.0], ["met4", 2230.54, 630.0], ["met4", 2257.68, 630.0], ["met4", 2284.82, 630.0],
    ["met4", 2311.96, 630.0], ["met4", 2339.10, 630.0], ["met4", 2366.24, 630.0], ["met4", 2393.38, 630.0], ["met4", 2420.52, 630.0], ["met4", 2447.66, 630.0],
    ["met4", 2474.80, 630.0], ["met4", 2501.94, 630.0], ["met4", 2529.08, 630.0], ["met4", 2556.22, 630.0], ["met4", 2583.36, 630.0], ["met4", 2610.50, 630.0],
    ["met4", 2637.64, 630.0], ["met4", 2664.78, 630.0], ["met4", 2691.92, 630.0], ["met4", 2719.06, 630.0], ["met4", 2746.20, 630.0], ["met4", 2773.34, 630.0],
    ["met4", 2800.48, 630.0], ["met4", 2827.62, 630.0], ["met4", 2854.76, 630.0], ["met4", 2881.90, 630.0], ["met4", 2909.04, 630.0], ["met4", 2936.18, 630.0],
    ["met4", 2963.32, 630.0], ["met4", 2990.46, 630.0], ["met4", 3017.60, 630.0], ["met4", 3044.74, 630.0], ["met4", 3071.88, 630.0], ["met4", 3099.02, 630.0],
    ["met4", 3126.16, 630.0], ["met4", 3153.30, 630.0], ["met4", 3180.44, 630.0], ["met4", 3207.58, 630.0], ["met4", 3234.72, 630.0], ["met4", 3261.86, 630.0],
    ["met4", 3289.00, 630.0], ["met4", 3316.14, 630.0], ["met4", 3343.28, 630.0], ["met4", 3370.42, 630.0], ["met4", 3397.56, 630.0], ["met4", 3424.70, 630.0],
    ["met4", 3451.84, 630.0], ["met4", 3478.98, 630.0], ["met4", 3506.12, 630.0], ["met4", 3533.26, 630.0], ["met4", 3560.40, 630.0], ["met4", 3587.54, 630.0],
    ["met4", 3614.68, 630.0], ["met4", 3641.82, 630.0], ["met4", 3668.96, 630.0], ["met4", 3696.10, 630.0], ["met4", 3723.24, 630.0], ["met4", 3750.38, 630.0],
    ["met4", 3777.52, 630.0], ["met4", 3804.66, 630.0], ["met4", 3831.80, 630.0], ["met4", 3858.94, 630.0], ["met4", 3886.08, 630.0], ["met4", 3913.22, 630.0],
    ["met4", 3940.36, 630.0], ["met4", 3967.50, 630.0], ["met4", 3994.64, 630.0], ["met4", 4021.78, 630.0], ["met4", 4048.92, 630.0], ["met4", 4076.06, 630.0],
    ["met4", 4103.20, 630.0], ["met4", 4130.34, 630.0], ["met4", 4157.48, 630.0], ["met4", 4184.62, 630.0], ["met4", 4211.76, 630.0], ["met4", 4238.90, 630.0],
    ["met4", 4266.04, 630.0], ["met4", 4293.18, 630.0], ["met4", 4320.32, 630.0], ["met4", 4347.46, 630.0], ["met4", 4374.60, 630.0], ["met4", 4401.74, 630.0],
    ["met4", 4428.88, 630.0], ["met4", 4456.02, 630.0], ["met4", 4483.16, 630.0], ["met4", 4510.30, 630.0], ["met4", 4537.44, 630.0], ["met4", 4564.58, 630.0],
    ["met4", 4591.72, 630.0], ["met4", 4618.86, 630.0], ["met4", 4646.00, 630.0], ["met4", 4673.14, 630.0], ["met4", 4700.28, 630.0], ["met4", 4727.42, 630.0],
    ["met4", 4754.56, 630.0], ["met4", 4781.70, 630.0], ["met4", 4808.84, 630.0], ["met4", 4835.98, 630.0], ["met4", 4863.12, 630.0], ["met4", 4890.26, 630.0],
    ["met4", 4917.40, 630.0], ["met4", 4944.54, 630.0], ["met4", 4971.68, 630.0], ["met4", 4998.82, 630.0], ["met4", 5025.96, 630.0], ["met4", 5053.10, 630.0],
    ["met4", 5080.24, 630.0], ["met4", 5107.38, 630.0], ["met4", 5134.52, 630.0], ["met4", 5161.66, 630.0], ["met4", 5188.80, 630.0], ["met4", 5215.94, 630.0],
    ["met4", 5243.08, 630.0], ["met4", 5270.22, 630.0], ["met4", 5297.36, 630.0], ["met4", 5324.50, 630.0], ["met4", 5351.64, 630.0], ["met4", 5378.78, 630.0],
    ["met4", 5405.92, 630.0], ["met4", 5433.06, 630.0], ["met4", 5460.20, 630.0], ["met4", 5487.34, 630.0], ["met4", 5514.48, 630.0], ["met4", 5541.62, 630.0],
    ["met4", 32.20, 810.0], ["met4", 59.34, 810.0], ["met4", 86.48, 810.0], ["met4", 113.62, 810.0], ["met4", 140.76, 810.0], ["met4", 167.90, 810.0],
    ["met4", 195.04, 810.0], ["met4", 222.18, 810.0], ["met4", 249.32, 810.0], ["met4", 276.46, 810.0], ["met4", 303.60, 810.0], ["met4", 330.74, 810.0],
    ["met4", 357.88, 810.0], ["met4", 385.02, 810.0], ["met4", 412.16, 810.0], ["met4", 439.30, 810.0], ["met4", 1144.94, 810.0], ["met4", 1172.08, 810.0],
    ["met4", 1199.22, 810.0], ["met4", 1904.86, 810.0], ["met4", 1932.00, 810.0], ["met4", 1959.14, 810.0], ["met4", 1986.28, 810.0], ["met4", 2013.42, 810.0],
    ["met4", 2040.56, 810.0], ["met4", 2067.70, 810.0], ["met4", 2094.84, 810.0], ["met4", 2121.98, 810.0], ["met4", 2149.12, 810.0], ["met4", 2176.26, 810.0],
    ["met4", 2203.40, 810.0], ["met4", 2230.54, 810.0], ["met4", 2257.68, 810.0], ["met4", 2773.34, 810.0], ["met4", 2800.48, 810.0], ["met4", 3316.14, 810.0],
    ["met4", 3343.28, 810.0], ["met4", 3370.42, 810.0], ["met4", 3397.56, 810.0], ["met4", 3424.70, 810.0], ["met4", 3451.84, 810.0], ["met4", 3478.98, 810.0],
    ["met4", 3506.12, 810.0], ["met4", 3533.26, 810.0], ["met4", 3560.40, 810.0], ["met4", 3587.54, 810.0], ["met4", 3614.68, 810.0], ["met4", 3641.82, 810.0],
    ["met4", 3668.96, 810.0], ["met4", 3696.10, 810.0], ["met4", 3723.24, 810.0], ["met4", 3750.38, 810.0], ["met4", 3777.52, 810.0], ["met4", 3804.66, 810.0],
    ["met4", 3831.80, 810.0], ["met4", 3858.94, 810.0], ["met4", 3886.08, 810.0], ["met4", 3913.22, 810.0], ["met4", 3940.36, 810.0], ["met4", 3967.50, 810.0],
    ["met4", 3994.64, 810.0], ["met4", 4021.78, 810.0], ["met4", 4048.92, 810.0], ["met4", 4076.06, 810.0], ["met4", 4103.20, 810.0], ["met4", 4130.34, 810.0],
    ["met4", 4157.48, 810.0], ["met4", 4184.62, 810.0], ["met4", 4211.76, 810.0], ["met4", 4238.90, 810.0], ["met4", 4266.04, 810.0], ["met4", 4293.18, 810.0],
    ["met4", 4320.32, 810.0], ["met4", 4347.46, 810.0], ["met4", 4374.60, 810.0], ["met4", 4401.74, 810.0], ["met4", 4428.88, 810.0], ["met4", 4456.02, 810.0],
    ["met4", 4483.16, 810.0], ["met4", 4510.30, 810.0], ["met4", 4537.44, 810.0], ["met4", 4564.58, 810.0], ["met4", 4591.72, 810.0], ["met4", 4618.86, 810.0],
    ["met4", 4646.00, 810.0], ["met4", 4673.14, 810.0], ["met4", 4700.28, 810.0], ["met4", 4727.42, 810.0], ["met4", 4754.56, 810.0], ["met4", 4781.70, 810.0],
    ["met4", 4808.84, 810.0], ["met4", 4835.98, 810.0], ["met4", 4863.12, 810.0], ["met4", 4890.26, 810.0], ["met4", 4917.40, 810.0], ["met4", 4944.54, 810.0],
    ["met4", 4971.68, 810.0], ["met4", 4998.82, 810.0], ["met4", 5025.96, 810.0], ["met4", 5053.10, 810.0], ["met4", 5080.24, 810.0], ["met4", 5107.38, 810.0],
    ["met4", 5134.52, 810.0], ["met4", 5161.66, 810.0], ["met4", 5188.80, 810.0], ["met4", 5215.94, 810.0], ["met4", 5243.08, 810.0], ["met4", 5270.22, 810.0],
    ["met4", 5297.36, 810.0], ["met4", 5324.50, 810.0], ["met4", 5351.64, 810.0], ["met4", 5378.78, 810.0], ["met4", 5405.92, 810.0], ["met4", 5433.06, 810.0],
    ["met4", 5460.20, 810.0], ["met4", 5487.34, 810.0], ["met4", 5514.48, 810.0], ["met4", 5541.62, 810.0], ["met4", 32.20, 990.0], ["met4", 59.34, 990.0],
    ["met4", 86.48, 990.0], ["met4", 113.62, 990.0], ["met4", 140.76, 990.0], ["met4", 167.90, 990.0], ["met4", 195.04, 990.0], ["met4", 222.18, 990.0],
    ["met4", 249.32, 990.0], ["met4", 276.46, 990.0], ["met4", 303.60, 990.0], ["met4", 330.74, 990.0], ["met4", 357.88, 990.0], ["met4", 385.02, 990.0],
    ["met4", 412.16, 990.0], ["met4", 439.30, 990.0], ["met4", 1144.94, 990.0], ["met4", 1172.08, 990.0], ["met4", 1199.22, 990.0], ["met4", 1904.86, 990.0],
    ["met4", 1932.00, 990.0], ["met4", 1959.14, 990.0], ["met4", 1986.28, 990.0], ["met4", 2013.42, 990.0], ["met4", 2040.56, 990.0], ["met4", 2067.70, 990.0],
    ["met4", 2094.84, 990.0], ["met4", 2121.98, 990.0], ["met4", 2149.12, 990.0], ["met4", 2176.26, 990.0], ["met4", 2203.40, 990.0], ["met4", 2230.54, 990.0],
    ["met4", 2257.68, 990.0], ["met4", 2773.34, 990.0], ["met4", 2800.48, 990.0], ["met4", 3316.14, 990.0], ["met4", 3343.28, 990.0], ["met4", 3370.42, 990.0],
    ["met4", 3397.56, 990.0], ["met4", 3424.70, 990.0], ["met4", 3451.84, 990.0], ["met4", 3478.98, 990.0], ["met4", 3506.12, 990.0], ["met4", 3533.26, 990.0],
    ["met4", 3560.40, 990.0], ["met4", 3587.54, 990.0], ["met4", 3614.68, 990.0], ["met4", 3641.82, 990.0], ["met4", 3668.96, 990.0], ["met4", 3696.10, 990.0],
    ["met4", 3723.24, 990.0], ["met4", 3750.38, 990.0], ["met4", 3777.52, 990.0], ["met4", 3804.66, 990.0], ["met4", 3831.80, 990.0], ["met4", 3858.94, 990.0],
    ["met4", 3886.08, 990.0], ["met4", 3913.22, 990.0], ["met4", 3940.36, 990.0], ["met4", 3967.50, 990.0], ["met4", 3994.64, 990.0], ["met4", 4021.78, 990.0],
    ["met4", 4048.92, 990.0], ["met4", 4076.06, 990.0], ["met4", 4103.20, 990.0], ["met4", 4130.34, 990.0], ["met4", 4157.48, 990.0], ["met4", 4184.62, 990.0],
    ["met4", 4211.76, 990.0], ["met4", 4238.90, 990.0], ["met4", 4266.04, 990.0], ["met4", 4293.18, 990.0], ["met4", 4320.32, 990.0], ["met4", 4347.46, 990.0],
    ["met4", 4374.60, 990.0], ["met4", 4401.74, 990.0], ["met4", 4428.88, 990.0], ["met4", 4456.02, 990.0], ["met4", 4483.16, 990.0], ["met4", 4510.30, 990.0],
    ["met4", 4537.44, 990.0], ["met4", 4564.58, 990.0], ["met4", 4591.72, 990.0], ["met4", 4618.86, 990.0], ["met4", 4646.00, 990.0], ["met4", 4673.14, 990.0],
    ["met4", 4700.28, 990.0], ["met4", 4727.42, 990.0], ["met4", 4754.56, 990.0], ["met4", 4781.70, 990.0], ["met4", 4808.84, 990.0], ["met4", 4835.98, 990.0],
    ["met4", 4863.12, 990.0], ["met4", 4890.26, 990.0], ["met4", 4917.40, 990.0], ["met4", 4944.54, 990.0], ["met4", 4971.68, 990.0], ["met4", 4998.82, 990.0],
    ["met4", 5025.96, 990.0], ["met4", 5053.10, 990.0], ["met4", 5080.24, 990.0], ["met4", 5107.38, 990.0], ["met4", 5134.52, 990.0], ["met4", 5161.66, 990.0],
    ["met4", 5188.80, 990.0], ["met4", 5215.94, 990.0], ["met4", 5243.08, 990.0], ["met4", 5270.22, 990.0], ["met4", 5297.36, 990.0], ["met4", 5324.50, 990.0],
    ["met4", 5351.64, 990.0], ["met4", 5378.78, 990.0], ["met4", 5405.92, 990.0], ["met4", 5433.06, 990.0], ["met4", 5460.20, 990.0], ["met4", 5487.34, 990.0],
    ["met4", 5514.48, 990.0], ["met4", 5541.62, 990.0],
]
sources.vssd1 = [
    ["met4", 18.63, 90.0], ["met4", 751.41, 90.0], ["met4", 778.55, 90.0], ["met4", 1484.19, 90.0], ["met4", 1511.33, 90.0], ["met4", 1538.47, 90.0],
    ["met4", 1565.61, 90.0], ["met4", 1592.75, 90.0], ["met4", 1619.89, 90.0], ["met4", 1647.03, 90.0], ["met4", 1674.17, 90.0], ["met4", 1701.31, 90.0],
    ["met4", 1728.45, 90.0], ["met4", 1755.59, 90.0], ["met4", 1782.73, 90.0], ["met4", 1809.87, 90.0], ["met4", 1837.01, 90.0], ["met4", 1864.15, 90.0],
    ["met4", 1891.29, 90.0], ["met4", 1918.43, 90.0], ["met4", 1945.57, 90.0], ["met4", 1972.71, 90.0], ["met4", 1999.85, 90.0], ["met4", 2026.99, 90.0],
    ["met4", 2054.13, 90.0], ["met4", 2081.27, 90.0], ["met4", 2108.41, 90.0], ["met4", 2135.55, 90.0], ["met4", 2162.69, 90.0], ["met4", 2189.83, 90.0],
    ["met4", 2216.97, 90.0], ["met4", 2244.11, 90.0], ["met4", 2271.25, 90.0], ["met4", 2759.77, 90.0], ["met4", 2786.91, 90.0], ["met4", 2814.05, 90.0],
    ["met4", 2841.19, 90.0], ["met4", 2868.33, 90.0], ["met4", 2895.47, 90.0], ["met4", 2922.61, 90.0], ["met4", 2949.75, 90.0], ["met4", 2976.89, 90.0],
    ["met4", 3004.03, 90.0], ["met4", 3031.17, 90.0], ["met4", 3058.31, 90.0], ["met4", 3085.45, 90.0], ["met4", 3112.59, 90.0], ["met4", 3139.73, 90.0],
    ["met4", 3166.87, 90.0], ["met4", 3194.01, 90.0], ["met4", 3221.15, 90.0], ["met4", 3248.29, 90.0], ["met4", 3275.43, 90.0], ["met4", 3302.57, 90.0],
    ["met4", 3329.71, 90.0], ["met4", 3356.85, 90.0], ["met4", 3383.99, 90.0], ["met4", 3411.13, 90.0], ["met4", 3438.27, 90.0], ["met4", 3465.41, 90.0],
    ["met4", 3492.55, 90.0], ["met4", 3519.69, 90.0], ["met4", 3546.83, 90.0], ["met4", 3573.97, 90.0], ["met4", 3601.11, 90.0], ["met4", 3628.25, 90.0],
    ["met4", 3655.39, 90.0], ["met4", 3682.53, 90.0], ["met4", 3709.67, 90.0], ["met4", 3736.81, 90.0], ["met4", 3763.95, 90.0], ["met4", 3791.09, 90.0],
    ["met4", 3818.23, 90.0], ["met4", 3845.37, 90.0], ["met4", 3872.51, 90.0], ["met4", 3899.65, 90.0], ["met4", 3926.79, 90.0], ["met4", 3953.93, 90.0],
    ["met4", 3981.07, 90.0], ["met4", 4008.21, 90.0], ["met4", 4035.35, 90.0], ["met4", 4062.49, 90.0], ["met4", 4089.63, 90.0], ["met4", 4795.27, 90.0],
    ["met4", 4822.41, 90.0], ["met4", 5555.19, 90.0], ["met4", 18.63, 270.0], ["met4", 751.41, 270.0], ["met4", 778.55, 270.0], ["met4", 1484.19, 270.0],
    ["met4", 1511.33, 270.0], ["met4", 1538.47, 270.0], ["met4", 1565.61, 270.0], ["met4", 1592.75, 270.0], ["met4", 1619.89, 270.0], ["met4", 1647.03, 270.0],
    ["met4", 1674.17, 270.0], ["met4", 1701.31, 270.0], ["met4", 1728.45, 270.0], ["met4", 1755.59, 270.0], ["met4", 1782.73, 270.0], ["met4", 1809.87, 270.0],
    ["met4", 1837.01, 270.0], ["met4", 1864.15, 270.0], ["met4", 1891.29, 270.0], ["met4", 1918.43, 270.0], ["met4", 1945.57, 270.0], ["met4", 1972.71, 270.0],
    ["met4", 1999.85, 270.0], ["met4", 2026.99, 270.0], ["met4", 2054.13, 270.0], ["met4", 2081.27, 270.0], ["met4", 2108.41, 270.0], ["met4", 2135.55, 270.0],
    ["met4", 2162.69, 270.0], ["met4", 2189.83, 270.0], ["met4", 2216.97, 270.0], ["met4", 2244.11, 270.0], ["met4", 2271.25, 270.0], ["met4", 2759.77, 270.0],
    ["met4", 2786.91, 270.0], ["met4", 2814.05, 270.0], ["met4", 2841.19, 270.0], ["met4", 2868.33, 270.0], ["met4", 2895.47, 270.0], ["met4", 2922.61, 270.0],
    ["met4", 2949.75, 270.0], ["met4", 2976.89, 270.0], ["met4", 3004.03, 270.0], ["met4", 3031.17, 270.0], ["met4", 3058.31, 270.0], ["met4", 3085.45, 270.0],
    ["met4", 3112.59, 270.0], ["met4", 3139.73, 270.0], ["met4", 3166.87, 270.0], ["met4", 3194.01, 270.0], ["met4", 3221.15, 270.0], ["met4", 3248.29, 270.0],
    ["met4", 3275.43, 270.0], ["met4", 3302.57, 270.0], ["met4", 3329.71, 270.0], ["met4", 3356.85, 270.0], ["met4", 3383.99, 270.0], ["met4", 3411.13, 270.0],
    ["met4", 3438.27, 270.0], ["met4", 3465.41, 270.0], ["met4", 3492.55, 270.0], ["met4", 3519.69, 270.0], ["met4", 3546.83, 270.0], ["met4", 3573.97, 270.0],
    ["met4", 3601.11, 270.0], ["met4", 3628.25, 270.0], ["met4", 3655.39, 270.0], ["met4", 3682.53, 270.0], ["met4", 3709.67, 270.0], ["met4", 3736.81, 270.0],
    ["met4", 3763.95, 270.0], ["met4", 3791.09, 270.0], ["met4", 3818.23, 270.0], ["met4", 3845.37, 270.0], ["met4", 3872.51, 270.0], ["met4", 3899.65, 270.0],
    ["met4", 3926.79, 270.0], ["met4", 3953.93, 270.0], ["met4", 3981.07, 270.0], ["met4", 4008.21, 270.0], ["met4", 4035.35, 270.0], ["met4", 4062.49, 270.0],
    ["met4", 4089.63, 270.0], ["met4", 4795.27, 270.0], ["met4", 4822.41, 270.0], ["met4", 5555.19, 270.0], ["met4", 18.63, 450.0], ["met4", 751.41, 450.0],
    ["met4", 778.55, 450.0], ["met4", 1484.19, 450.0], ["met4", 1511.33, 450.0], ["met4", 1538.47, 450.0], ["met4", 1565.61, 450.0], ["met4", 1592.75, 450.0],
    ["met4", 1619.89, 450.0], ["met4", 1647.03, 450.0], ["met4", 1674.17, 450.0], ["met4", 1701.31, 450.0], ["met4", 1728.45, 450.0], ["met4", 1755.59, 450.0],
    ["met4", 1782.73, 450.0], ["met4", 1809.87, 450.0], ["met4", 1837.01, 450.0], ["met4", 1864.15, 450.0], ["met4", 1891.29, 450.0], ["met4", 1918.43, 450.0],
    ["met4", 1945.57, 450.0], ["met4", 1972.71, 450.0], ["met4", 1999.85, 450.0], ["met4", 2026.99, 450.0], ["met4", 2054.13, 450.0], ["met4", 2081.27, 450.0],
    ["met4", 2108.41, 450.0], ["met4", 2135.55, 450.0], ["met4", 2162.69, 450.0], ["met4", 2189.83, 450.0], ["met4", 2216.97, 450.0], ["met4", 2244.11, 450.0],
    ["met4", 2271.25, 450.0], ["met4", 2298.39, 450.0], ["met4", 2325.53, 450.0], ["met4", 2352.67, 450.0], ["met4", 2379.81, 450.0], ["met4", 2406.95, 450.0],
    ["met4", 2434.09, 450.0], ["met4", 2461.23, 450.0], ["met4", 2488.37, 450.0], ["met4", 2515.51, 450.0], ["met4", 2542.65, 450.0], ["met4", 2569.79, 450.0],
    ["met4", 2596.93, 450.0], ["met4", 2624.07, 450.0], ["met4", 2651.21, 450.0], ["met4", 2678.35, 450.0], ["met4", 2705.49, 450.0], ["met4", 2732.63, 450.0],
    ["met4", 2759.77, 450.0], ["met4", 2786.91, 450.0], ["met4", 2814.05, 450.0], ["met4", 2841.19, 450.0], ["met4", 2868.33, 450.0], ["met4", 2895.47, 450.0],
    ["met4", 2922.61, 450.0], ["met4", 2949.75, 450.0], ["met4", 2976.89, 450.0], ["met4", 3004.03, 450.0], ["met4", 3031.17, 450.0], ["met4", 3058.31, 450.0],
    ["met4", 3085.45, 450.0], ["met4", 3112.59, 450.0], ["met4", 3139.73, 450.0], ["met4", 3166.87, 450.0], ["met4", 3194.01, 450.0], ["met4", 3221.15, 450.0],
    ["met4", 3248.29, 450.0], ["met4", 3275.43, 450.0], ["met4", 3302.57, 450.0], ["met4", 3329.71, 450.0], ["met4", 3356.85, 450.0], ["met4", 3383.99, 450.0],
    ["met4", 3411.13, 450.0], ["met4", 3438.27, 450.0], ["met4", 3465.41, 450.0], ["met4", 3492.55, 450.0], ["met4", 3519.69, 450.0], ["met4", 3546.83, 450.0],
    ["met4", 3573.97, 450.0], ["met4", 3601.11, 450.0], ["met4", 3628.25, 450.0], ["met4", 3655.39, 450.0], ["met4", 3682.53, 450.0], ["met4", 3709.67, 450.0],
    ["met4", 3736.81, 450.0], ["met4", 3763.95, 450.0], ["met4", 3791.09, 450.0], ["met4", 3818.23, 450.0], ["met4", 3845.37, 450.0], ["met4", 3872.51, 450.0],
    ["met4", 3899.65, 450.0], ["met4", 3926.79, 450.0], ["met4", 3953.93, 450.0], ["met4", 3981.07, 450.0], ["met4", 4008.21, 450.0], ["met4", 4035.35, 450.0],
    ["met4", 4062.49, 450.0], ["met4", 4089.63, 450.0], ["met4", 4795.27, 450.0], ["met4", 4822.41, 450.0], ["met4", 5555.19, 450.0], ["met4", 18.63, 630.0],
    ["met4", 45.77, 630.0], ["met4", 72.91, 630.0], ["met4", 100.05, 630.0], ["met4", 127.19, 630.0], ["met4", 154.33, 630.0], ["met4", 181.47, 630.0],
    ["met4", 208.61, 630.0], ["met4", 235.75, 630.0], ["met4", 262.89, 630.0], ["met4", 290.03, 630.0], ["met4", 317.17, 630.0], ["met4", 344.31, 630.0],
    ["met4", 371.45, 630.0], ["met4", 398.59, 630.0], ["met4", 425.73, 630.0], ["met4", 452.87, 630.0], ["met4", 480.01, 630.0], ["met4", 507.15, 630.0],
    ["met4", 534.29, 630.0], ["met4", 561.43, 630.0], ["met4", 588.57, 630.0], ["met4", 615.71, 630.0], ["met4", 642.85, 630.0], ["met4", 669.99, 630.0],
    ["met4", 697.13, 630.0], ["met4", 724.27, 630.0], ["met4", 751.41, 630.0], ["met4", 778.55, 630.0], ["met4", 805.69, 630.0], ["met4", 832.83, 630.0],
    ["met4", 859.97, 630.0], ["met4", 887.11, 630.0], ["met4", 914.25, 630.0], ["met4", 941.39, 630.0], ["met4", 968.53, 630.0], ["met4", 995.67, 630.0],
    ["met4", 1022.81, 630.0], ["met4", 1049.95, 630.0], ["met4", 1077.09, 630.0], ["met4", 1104.23, 630.0], ["met4", 1131.37, 630.0], ["met4", 1158.51, 630.0],
    ["met4", 1185.65, 630.0], ["met4", 1212.79, 630.0], ["met4", 1239.93, 630.0], ["met4", 1267.07, 630.0], ["met4", 1294.21, 630.0], ["met4", 1321.35, 630.0],
    ["met4", 1348.49, 630.0], ["met4", 1375.63, 630.0], ["met4", 1402.77, 630.0], ["met4", 1429.91, 630.0], ["met4", 1457.05, 630.0], ["met4", 1484.19, 630.0],
    ["met4", 1511.33, 630.0], ["met4", 1538.47, 630.0], ["met4", 1565.61, 630.0], ["met4", 1592.75, 630.0], ["met4", 1619.89, 630.0], ["met4", 1647.03, 630.0],
    ["met4", 1674.17, 630.0], ["met4", 1701.31, 630.0], ["met4", 1728.45, 630.0], ["met4", 1755.59, 630.0], ["met4", 1782.73, 630.0], ["met4", 1809.87, 630.0],
    ["met4", 1837.01, 630.0], ["met4", 1864.15, 630.0], ["met4", 1891.29, 630.0], ["met4", 1918.43, 630.0], ["met4", 1945.57, 630.0], ["met4", 1972.71, 630.0],
    ["met4", 1999.85, 630.0], ["met4", 2026.99, 630.0], ["met4", 2054.13, 630.0], ["met4", 2081.27, 630.0], ["met4", 2108.41, 630.0], ["met4", 2135.55, 630.0],
    ["met4", 2162.69, 630.0], ["met4", 2189.83, 630.0], ["met4", 2216.97, 630.0], ["met4", 2244.11, 630.0], ["met4", 2271.25, 630.0], ["met4", 2298.39, 630.0],
    ["met4", 2325.53, 630.0], ["met4", 2352.67, 630.0], ["met4", 2379.81, 630.0], ["met4", 2406.95, 630.0], ["met4", 2434.09, 630.0], ["met4", 2461.23, 630.0],
    ["met4", 2488.37, 630.0], ["met4", 2515.51, 630.0], ["met4", 2542.65, 630.0], ["met4", 2569.79, 630.0], ["met4", 2596.93, 630.0], ["met4", 2624.07, 630.0],
    ["met4", 2651.21, 630.0], ["met4", 2678.35, 630.0], ["met4", 2705.49, 630.0], ["met4", 2732.63, 630.0], ["met4", 2759.77, 630.0], ["met4", 2786.91, 630.0],
    ["met4", 2814.05, 630.0], ["met4", 2841.19, 630.0], ["met4", 2868.33, 630.0], ["met4", 2895.47, 630.0], ["met4", 2922.61, 630.0], ["met4", 2949.75, 630.0],
    ["met4", 2976.89, 630.0], ["met4", 3004.03, 630.0], ["met4", 3031.17, 630.0], ["met4", 3058.31, 630.0], ["met4", 3085.45, 630.0], ["met4", 3112.59, 630.0],
    ["met4", 3139.73, 630.0], ["met4", 3166.87, 630.0], ["met4", 3194.01, 630.0], ["met4", 3221.15, 630.0], ["met4", 3248.29, 630.0], ["met4", 3275.43, 630.0],
    ["met4", 3302.57, 630.0], ["met4", 3329.71, 630.0], ["met4", 3356.85, 630.0], ["met4", 3383.99, 630.0], ["met4", 3411.13, 630.0], ["met4", 3438.27, 630.0],
    ["met4", 3465.41, 630.0], ["met4", 3492.55, 630.0], ["met4", 3519.69, 630.0], ["met4", 3546.83, 630.0], ["met4", 3573.97, 630.0], ["met4", 3601.11, 630.0],
    ["met4", 3628.25, 630.0], ["met4", 3655.39, 630.0], ["met4", 3682.53, 630.0], ["met4", 3709.67, 630.0], ["met4", 3736.81, 630.0], ["met4", 3763.95, 630.0],
    ["met4", 3791.09, 630.0], ["met4", 3818.23, 630.0], ["met4", 3845.37, 630.0], ["met4", 3872.51, 630.0], ["met4", 3899.65, 630.0], ["met4", 3926.79, 630.0],
    ["met4", 3953.93, 630.0], ["met4", 3981.07, 630.0], ["met4", 4008.21, 630.0], ["met4", 4035.35, 630.0], ["met4", 4062.49, 630.0], ["met4", 4089.63, 630.0],
    ["met4", 4116.77, 630.0], ["met4", 4143.91, 630.0], ["met4", 4171.05, 630.0], ["met4", 4198.19, 630.0], ["met4", 4225.33, 630.0], ["met4", 4252.47, 630.0],
    ["met4", 4279.61, 630.0], ["met4", 4306.75, 630.0], ["met4", 4333.89, 630.0], ["met4", 4361.03, 630.0], ["met4", 4388.17, 630.0], ["met4", 4415.31, 630.0],
    ["met4", 4442.45, 630.0], ["met4", 4469.59, 630.0], ["met4", 4496.73, 630.0], ["met4", 4523.87, 630.0], ["met4", 4551.01, 630.0], ["met4", 4578.15, 630.0],
    ["met4", 4605.29, 630.0], ["met4", 4632.43, 630.0], ["met4", 4659.57, 630.0], ["met4", 4686.71, 630.0], ["met4", 4713.85, 630.0], ["met4", 4740.99, 630.0],
    ["met4", 4768.13, 630.0], ["met4", 4795.27, 630.0], ["met4", 4822.41, 630.0], ["met4", 4849.55, 630.0], ["met4", 4876.69, 630.0], ["met4", 4903.83, 630.0],
    ["met4", 4930.97, 630.0], ["met4", 4958.11, 630.0], ["met4", 4985.25, 630.0], ["met4", 5012.39, 630.0], ["met4", 5039.53, 630.0], ["met4", 5066.67, 630.0],
    ["met4", 5093.81, 630.0], ["met4", 5120.95, 630.0], ["met4", 5148.09, 630.0], ["met4", 5175.23, 630.0], ["met4", 5202.37, 630.0], ["met4", 5229.51, 630.0],
    ["met4", 5256.65, 630.0], ["met4", 5283.79, 630.0], ["met4", 5310.93, 630.0], ["met4", 5338.07, 630.0], ["met4", 5365.21, 630.0], ["met4", 5392.35, 630.0],
    ["met4", 5419.49, 630.0], ["met4", 5446.63, 630.0], ["met4", 5473.77, 630.0], ["met4", 5500.91, 630.0], ["met4", 5528.05, 630.0], ["met4", 5555.19, 630.0],
    ["met4", 18.63, 810.0], ["met4", 45.77, 810.0], ["met4", 72.91, 810.0], ["met4", 100.05, 810.0], ["met4", 127.19, 810.0], ["met4", 154.33, 810.0],
    ["met4", 181.47, 810.0], ["met4", 208.61, 810.0], ["met4", 235.75, 810.0], ["met4", 262.89, 810.0], ["met4", 290.03, 810.0], ["met4", 317.17, 810.0],
    ["met4", 344.31, 810.0], ["met4", 371.45, 810.0], ["met4", 398.59, 810.0], ["met4", 425.73, 810.0], ["met4", 452.87, 810.0], ["met4", 1158.51, 810.0],
    ["met4", 1185.65, 810.0], ["met4", 1891.29, 810.0], ["met4", 1918.43, 810.0], ["met4", 1945.57, 810.0], ["met4", 1972.71, 810.0], ["met4", 1999.85, 810.0],
    ["met4", 2026.99, 810.0], ["met4", 2054.13, 810.0], ["met4", 2081.27, 810.0], ["met4", 2108.41, 810.0], ["met4", 2135.55, 810.0], ["met4", 2162.69, 810.0],
    ["met4", 2189.83, 810.0], ["met4", 2216.97, 810.0], ["met4", 2244.11, 810.0], ["met4", 2271.25, 810.0], ["met4", 2759.77, 810.0], ["met4", 2786.91, 810.0],
    ["met4", 3302.57, 810.0], ["met4", 3329.71, 810.0], ["met4", 3356.85, 810.0], ["met4", 3383.99, 810.0], ["met4", 3411.13, 810.0], ["met4", 3438.27, 810.0],
    ["met4", 3465.41, 810.0], ["met4", 3492.55, 810.0], ["met4", 3519.69, 810.0], ["met4", 3546.83, 810.0], ["met4", 3573.97, 810.0], ["met4", 3601.11, 810.0],
    ["met4", 3628.25, 810.0], ["met4", 3655.39, 810.0], ["met4", 3682.53, 810.0], ["met4", 3709.67, 810.0], ["met4", 3736.81, 810.0], ["met4", 3763.95, 810.0],
    ["met4", 3791.09, 810.0], ["met4", 3818.23, 810.0], ["met4", 3845.37, 810.0], ["met4", 3872.51, 810.0], ["met4", 3899.65, 810.0], ["met4", 3926.79, 810.0],
    ["met4", 3953.93, 810.0], ["met4", 3981.07, 810.0], ["met4", 4008.21, 810.0], ["met4", 4035.35, 810.0], ["met4", 4062.49, 810.0], ["met4", 4089.63, 810.0],
    ["met4", 4116.77, 810.0], ["met4", 4143.91, 810.0], ["met4", 4171.05, 810.0], ["met4", 4198.19, 810.0], ["met4", 4225.33, 810.0], ["met4", 4252.47, 810.0],
    ["met4", 4279.61, 810.0], ["met4", 4306.75, 810.0], ["met4", 4333.89, 810.0], ["met4", 4361.03, 810.0], ["met4", 4388.17, 810.0], ["met4", 4415.31, 810.0],
    ["met4", 4442.45, 810.0], ["met4", 4469.59, 810.0], ["met4", 4496.73, 810.0], ["met4", 4523.87, 810.0], ["met4", 4551.01, 810.0], ["met4", 4578.15, 810.0],
    ["met4", 4605.29, 810.0], ["met4", 4632.43, 810.0], ["met4", 4659.57, 810.0], ["met4", 4686.71, 810.0], ["met4", 4713.85, 810.0], ["met4", 4740.99, 810.0],
    ["met4", 4768.13, 810.0], ["met4", 4795.27, 810.0], ["met4", 4822.41, 810.0], ["met4", 4849.55, 810.0], ["met4", 4876.69, 810.0], ["met4", 4903.83, 810.0],
    ["met4", 4930.97, 810.0], ["met4", 4958.11, 810.0], ["met4", 4985.25, 810.0], ["met4", 5012.39, 810.0], ["met4", 5039.53, 810.0], ["met4", 5066.67, 810.0],
    ["met4", 5093.81, 810.0], ["met4", 5120.95, 810.0], ["met4", 5148.09, 810.0], ["met4", 5175.23, 810.0], ["met4", 5202.37, 810.0], ["met4", 5229.51, 810.0],
    ["met4", 5256.65, 810.0], ["met4", 5283.79, 810.0], ["met4", 5310.93, 810.0], ["met4", 5338.07, 810.0], ["met4", 5365.21, 810.0], ["met4", 5392.35, 810.0],
    ["met4", 5419.49, 810.0], ["met4", 5446.63, 810.0], ["met4", 5473.77, 810.0], ["met4", 5500.91, 810.0], ["met4", 5528.05, 810.0], ["met4", 5555.19, 810.0],
    ["met4", 18.63, 990.0], ["met4", 45.77, 990.0], ["met4", 72.91, 990.0], ["met4", 100.05, 990.0], ["met4", 127.19, 990.0], ["met4", 154.33, 990.0],
    ["met4", 181.47, 990.0], ["met4", 208.61, 990.0], ["met4", 235.75, 990.0], ["met4", 262.89, 990.0], ["met4", 290.03, 990.0], ["met4", 317.17, 990.0],
    ["met4", 344.31, 990.0], ["met4", 371.45, 990.0], ["met4", 398.59, 990.0], ["met4", 425.73, 990.0], ["met4", 452.87, 990.0], ["met4", 1158.51, 990.0],
    ["met4", 1185.65, 990.0], ["met4", 1891.29, 990.0], ["met4", 1918.43, 990.0], ["met4", 1945.57, 990.0], ["met4", 1972.71, 990.0], ["met4", 1999.85, 990.0],
    ["met4", 2026.99, 990.0], ["met4", 2054.13, 990.0], ["met4", 2081.27, 990.0], ["met4", 2108.41, 990.0], ["met4", 2135.55, 990.0], ["met4", 2162.69, 990.0],
    ["met4", 2189.83, 990.0], ["met4", 2216.97, 990.0], ["met4", 2244.11, 990.0], ["met4", 2271.25, 990.0], ["met4", 2759.77, 990.0], ["met4", 2786.91, 990.0],
    ["met4", 3302.57, 990.0], ["met4", 3329.71, 990.0], ["met4", 3356.85, 990.0], ["met4", 3383.99, 990.0], ["met4", 3411.13, 990.0], ["met4", 3438.27, 990.0],
    ["met4", 3465.41, 990.0], ["met4", 3492.55, 990.0], ["met4", 3519.69, 990.0], ["met4", 3546.83, 990.0], ["met4", 3573.97, 990.0], ["met4", 3601.11, 990.0],
    ["met4", 3628.25, 990.0], ["met4", 3655.39, 990.0], ["met4", 3682.53, 990.0], ["met4", 3709.67, 990.0], ["met4", 3736.81, 990.0], ["met4", 3763.95, 990.0],
    ["met4", 3791.09, 990.0], ["met4", 3818.23, 990.0], ["met4", 3845.37, 990.0], ["met4", 3872.51, 990.0], ["met4", 3899.65, 990.0], ["met4", 3926.79, 990.0],
    ["met4", 3953.93, 990.0], ["met4", 3981.07, 990.0], ["met4", 4008.21, 990.0], ["met4", 4035.35, 990.0], ["met4", 4062.49, 990.0], ["met4", 4089.63, 990.0],
    ["met4", 4116.77, 990.0], ["met4", 4143.91, 990.0], ["met4", 4171.05, 990.0], ["met4", 4198.19, 990.0], ["met4", 4225.33, 990.0], ["met4", 4252.47, 990.0],
    ["met4", 4279.61, 990.0], ["met4", 4306.75, 990.0], ["met4", 4333.89, 990.0], ["met4", 4361.03, 990.0], ["met4", 4388.17, 990.0], ["met4", 4415.31, 990.0],
    ["met4", 4442.45, 990.0], ["met4", 4469.59, 990.0], ["met4", 4496.73, 990.0], ["met4", 4523.87, 990.0], ["met4", 4551.01, 990.0], ["met4", 4578.15, 990.0],
    ["met4", 4605.29, 990.0], ["met4", 4632.43, 990.0], ["met4", 4659.57, 990.0], ["met4", 4686.71, 990.0], ["met4", 4713.85, 990.0], ["met4", 4740.99, 990.0],
    ["met4", 4768.13, 990.0], ["met4", 4795.27, 990.0], ["met4", 4822.41, 990.0], ["met4", 4849.55, 990.0], ["met4", 4876.69, 990.0], ["met4", 4903.83, 990.0],
    ["met4", 4930.97, 990.0], ["met4", 4958.11, 990.0], ["met4", 4985.25, 990.0], ["met4", 5012.39, 990.0], ["met4", 5039.53, 990.0], ["met4", 5066.67, 990.0],
    ["met4", 5093.81, 990.0], ["met4", 5120.95, 990.0], ["met4", 5148.09, 990.0], ["met4", 5175.23, 990.0], ["met4", 5202.37, 990.0], ["met4", 5229.51, 990.0],
    ["met4", 5256.65, 990.0], ["met4", 5283.79, 990.0], ["met4", 5310.93, 990.0], ["met4", 5338.07, 990.0], ["met4", 5365.21, 990.0], ["met4", 5392.35, 990.0],
    ["met4", 5419.49, 990.0], ["met4", 5446.63, 990.0], ["met4", 5473.77, 990.0], ["met4", 5500.91, 990.0], ["met4", 5528.05, 990.0], ["met4", 5555.19, 990.0],
]
