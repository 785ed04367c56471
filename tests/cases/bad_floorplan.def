VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vanderhoof_txm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5570000 1114000 ) ;
ROW ROW_0 unithd 5060 5440 FS DO 12086 BY 1 STEP 460 0 ;
ROW ROW_404 unithd 5060 1104320 N DO 12086 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - u_filter_ram0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40000 46560 ) FS ;
    - u_filter_ram1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 743100 46560 ) N ;
    - u_filter_ram2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4103800 46560 ) N ;
    - u_filter_ram3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4846900 46560 ) N ;
    - u_coef_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2275220 44900 ) FS ;
    - u_slot_grid_ram0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 460000 653760 ) FS ;
    - u_slot_grid_ram1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1203100 653760 ) FS ;
    - u_work_ram0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2275220 672800 ) FS ;
    - u_work_ram1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2815000 672800 ) FS ;
    - stray_buffer sky130_fd_sc_hd__buf_2 + FIXED ( 455000 700000 ) N ;
    - plain_flop sky130_fd_sc_hd__dfxtp_1 + FIXED ( 2000000 550000 ) N ;
END COMPONENTS
PINS 3 ;
    - cin_valid + NET cin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 3000000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 560000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 3000500 1114000 ) N ;
END PINS
NETS 3 ;
    - cin_valid ( PIN cin_valid ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
