# A buffered core_clk with four sinks beside the buffer and one 250 um away, on a net of 8 kohm and 40 fF in the SPEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2dx_port ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 300000 40000 ) ;

COMPONENTS 6 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 10000 20520 ) N ;
    - u_core.count\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14320 20520 ) N ;
    - u_core.count\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16480 20520 ) N ;
    - u_core.count\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18640 20520 ) N ;
    - u_core.count\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20800 20520 ) N ;
    - u_core.count\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 260000 20520 ) N ;
END COMPONENTS

PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 10000 39904 ) S ;
END PINS

NETS 2 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_core.count\[0\] CLK ) ( u_core.count\[1\] CLK ) ( u_core.count\[2\] CLK ) ( u_core.count\[3\] CLK ) ( u_core.count\[4\] CLK ) + USE CLOCK ;
END NETS

END DESIGN
