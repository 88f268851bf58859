# ==============================================================================
# slvt_over.def : ten cells, three of them SLVT
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_2 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_3 AND2x2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_4 OR2x2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_5 INVx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_6 INVx2_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
    - u_8 BUFx4_ASAP7_75t_SL + PLACED ( 2000 270 ) FS ;
    - u_9 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
END COMPONENTS
END DESIGN
