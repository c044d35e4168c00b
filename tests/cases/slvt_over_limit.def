# d2dx_port cells with four of six logic cells in SLVT, beside a tap, a filler and a macro
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2dx_port ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 9 ;
    - u_cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - u_cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - u_cell_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - u_cell_4 INVx1_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - u_cell_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3240 ) FS ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - u_fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 12960 3240 ) FS ;
    - u_macro_0 fakeram7_256x32 + FIXED ( 20000 10000 ) N ;
END COMPONENTS

END DESIGN
