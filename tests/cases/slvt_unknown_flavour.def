# d2dx_port cells with one SRAM-threshold inverter, a flavour outside LVT, RVT and SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2dx_port ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 4 ;
    - u_cell_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_cell_1 NAND2x1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - u_cell_2 BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_cell_3 INVx1_ASAP7_75t_SRAM + PLACED ( 8640 2160 ) N ;
END COMPONENTS

END DESIGN
