# One receive write pointer whose top bit's first stage is placed 250 um from its launching register
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2dx_port ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 300000 40000 ) ;

COMPONENTS 10 ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12160 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14320 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16480 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18640 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 20520 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12160 20520 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14320 20520 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16480 20520 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 260000 20520 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 20000 39904 ) S ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 20000 0 ) N ;
END PINS

NETS 7 ;
    - core_clk ( PIN core_clk ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[0\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[1\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[2\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[3\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[4\] CLK ) + USE CLOCK ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( gen_lane\[0\].u_rx_lane.wr_gray\[0\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[1\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[2\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[3\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[4\] CLK ) + USE CLOCK ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[0\] ( gen_lane\[0\].u_rx_lane.wr_gray\[0\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[0\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[1\] ( gen_lane\[0\].u_rx_lane.wr_gray\[1\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[1\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[2\] ( gen_lane\[0\].u_rx_lane.wr_gray\[2\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[2\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[3\] ( gen_lane\[0\].u_rx_lane.wr_gray\[3\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[3\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[4\] ( gen_lane\[0\].u_rx_lane.wr_gray\[4\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[4\] D ) ;
END NETS

END DESIGN
