VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sample_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - u_ram fakeregfile_32x46 + FIXED ( 1000 1000 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 100 270 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 300 270 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 500 270 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 700 270 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 100 540 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 300 540 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 500 540 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 700 540 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_R
      + PLACED ( 900 540 ) FS ;
    - u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 1100 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1300 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1300 540 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1400 270 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 1500 270 ) N ;
END COMPONENTS
END DESIGN
