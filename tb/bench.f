tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/txm_gate_check.sv
tb/vanderhoof_txm_tb.sv
