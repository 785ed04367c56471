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
