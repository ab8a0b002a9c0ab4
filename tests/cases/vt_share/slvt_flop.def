VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sample_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_ram fakeregfile_32x46 + FIXED ( 1000 1000 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 100 270 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 500 270 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 100 540 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 300 540 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 500 540 ) FS ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 700 810 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 700 270 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 700 540 ) FS ;
    - u_gate_0 ICGx1_ASAP7_75t_R + PLACED ( 900 810 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
