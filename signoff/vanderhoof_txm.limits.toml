kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 0.4

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.626
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["coder_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["core_clk", "coder_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = ["cin_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["sym_strobe"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[goal]]
figure = "bench_max_carrier_symbol_cycles"
max = 4000

[[goal]]
figure = "die_area_um2"
min = 6050000
max = 6210000
