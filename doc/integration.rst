Vanderhoof-TXM integration notes
================================

These notes give the chip team what it needs to place the block: its outline,
pins, supplies, clocks and the duties of the blocks on either side. The figures
come from the layout of the first whole sign-off run (Runs, First whole
sign-off run).

Outline and macros
------------------

The die is 5,570 x 1,114 um, with the core about 5 um inside it on every side (5,559.56 x 1,101.6 um). The
block uses met1 to met4. Met5 over the block belongs to the chip.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - origin (um)
     - orientation
   * - ``u_filter_ram0.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 40.0, 46.56
     - N
   * - ``u_filter_ram1.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 783.1, 46.56
     - N
   * - ``u_coef_ram.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2275.22, 44.9
     - FS
   * - ``u_filter_ram2.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4103.8, 46.56
     - N
   * - ``u_filter_ram3.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4846.9, 46.56
     - N
   * - ``u_slot_grid_ram0.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 460.0, 653.76
     - FS
   * - ``u_slot_grid_ram1.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 1203.1, 653.76
     - FS
   * - ``u_work_ram0.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2275.22, 672.8
     - FS
   * - ``u_work_ram1.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2815.0, 672.8
     - FS

Pins
----

The channel coder lies on the north edge, the up-converter on the south edge,
and the clocks, resets, strobe and scan come in from the west. The order below
is the placed order along each edge, as ``scripts/pin_order.py`` prints it from
the final DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - extent
     - pins in order
   * - north
     - 34 pins on met2, from (409.17, 1113.757) to (439.53, 1113.757)
     - cin_valid, cin_ready, cin_data[9], cin_data[8], cin_data[7], cin_data[6], cin_data[5], cin_data[4], cin_data[3], cin_data[31], cin_data[30], cin_data[2], cin_data[29], cin_data[28], cin_data[27], cin_data[26], cin_data[25], cin_data[24], cin_data[23], cin_data[22], cin_data[21], cin_data[20], cin_data[1], cin_data[19], cin_data[18], cin_data[17], cin_data[16], cin_data[15], cin_data[14], cin_data[13], cin_data[12], cin_data[11], cin_data[10], cin_data[0]
   * - south
     - 38 pins on met2, from (2845.33, 0.242) to (3030.25, 0.242)
     - smp_carrier[0], smp_carrier[1], smp_first, smp_underrun, smp_carrier[2], smp_valid, smp_q[15], smp_q[14], smp_q[13], smp_q[12], smp_q[10], smp_q[11], smp_q[5], smp_q[6], smp_q[8], smp_q[7], smp_q[3], smp_q[9], smp_q[1], smp_q[2], smp_q[4], smp_q[0], smp_i[15], smp_i[13], smp_i[14], smp_i[12], smp_i[11], smp_i[10], smp_i[1], smp_i[9], smp_i[4], smp_i[3], smp_i[8], smp_i[6], smp_i[2], smp_i[0], smp_i[5], smp_i[7]
   * - west
     - 23 pins on met3, from (0.4, 632.74) to (0.4, 500.82)
     - coder_rst_n, test_mode, core_rst_n, coder_clk, core_clk, scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4], scan_in[5], scan_in[6], scan_in[7], sym_strobe, scan_en, scan_out[5], scan_out[2], scan_out[7], scan_out[4], scan_out[0], scan_out[1], scan_out[3], scan_out[6]

Supplies and IR drop
--------------------

The supplies are ``vccd1`` and ``vssd1``. The block's supply pins are its met4
straps, and the macro rings are joined to them inside the block. The chip must
run met5 straps across the block at a pitch of 180 um, the first at y = 90 um,
with a via stack to every met4 strap that they cross. The block's static IR drop
was computed with its feed points at exactly those crossings, and the chip's own
drop down to met5 adds to it, so the chip must keep its share within what is
left of the 3% per rail.

Clocks and resets
-----------------

``core_clk`` (79.2 MHz) and ``coder_clk`` (50 MHz) are asynchronous. Both run at
25 MHz in scan shift. The port budgets count from the mean clock arrival at the
block's registers, which is about 5.2 ns after the ``core_clk`` pin at the slow
corner, so the chip's clock tree should balance the block's clock pin against
that insertion delay. Each reset must be held low for at least 60 ns in
functional mode and 120 ns in shift.

Duties of the neighbours
------------------------

* The channel coder gives each grid packet the symbol count of the symbol that
  will play it and the burst type that fits the symbol's place in the slot, and
  counts symbols from 0 after each core reset.
* Coefficients are loaded while every carrier is disabled and its tails have
  been sent. A coefficient packet that arrives while a carrier is busy is
  dropped, and no carrier is processed until a complete set has been written.
* The up-converter buffers each burst of 144 samples, since a carrier's 345.6
  kS/s is met on average over the symbol.

Hand-off views
--------------

``make handoff`` writes the GDS, the netlist, the LEF, a Liberty file for each
corner, the SPEF for each corner and the SDC into the build folder. None of
them is committed.
