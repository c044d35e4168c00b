# One receive write pointer whose bits share a launch and a capture clock trunk, with 20 um of data wire
# Written by gray_bus_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2dx_port ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 300000 60000 ) ;

COMPONENTS 14 ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 30780 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12160 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12160 30780 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14320 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14320 30780 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16480 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16480 30780 ) N ;
    - gen_lane\[0\].u_rx_lane.wr_gray\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18640 10260 ) N ;
    - gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18640 30780 ) N ;
    - rx_clk_trunk_0 BUFx2_ASAP7_75t_R + PLACED ( 100000 5130 ) N ;
    - rx_clk_trunk_1 BUFx2_ASAP7_75t_R + PLACED ( 30000 5130 ) N ;
    - core_clk_trunk_0 BUFx2_ASAP7_75t_R + PLACED ( 150000 50000 ) N ;
    - core_clk_trunk_1 BUFx2_ASAP7_75t_R + PLACED ( 15000 50000 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 20000 59904 ) S ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 20000 0 ) N ;
END PINS

NETS 11 ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[0\] ( gen_lane\[0\].u_rx_lane.wr_gray\[0\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[0\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[1\] ( gen_lane\[0\].u_rx_lane.wr_gray\[1\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[1\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[2\] ( gen_lane\[0\].u_rx_lane.wr_gray\[2\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[2\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[3\] ( gen_lane\[0\].u_rx_lane.wr_gray\[3\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[3\] D ) ;
    - gen_lane\[0\].u_rx_lane.wr_gray_n\[4\] ( gen_lane\[0\].u_rx_lane.wr_gray\[4\] QN ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[4\] D ) ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( rx_clk_trunk_0 A ) + USE CLOCK ;
    - rx_clk_trunk_net_0 ( rx_clk_trunk_0 Y ) ( rx_clk_trunk_1 A ) + USE CLOCK ;
    - rx_clk_trunk_net_1 ( rx_clk_trunk_1 Y ) ( gen_lane\[0\].u_rx_lane.wr_gray\[0\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[1\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[2\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[3\] CLK ) ( gen_lane\[0\].u_rx_lane.wr_gray\[4\] CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( core_clk_trunk_0 A ) + USE CLOCK ;
    - core_clk_trunk_net_0 ( core_clk_trunk_0 Y ) ( core_clk_trunk_1 A ) + USE CLOCK ;
    - core_clk_trunk_net_1 ( core_clk_trunk_1 Y ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[0\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[1\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[2\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[3\] CLK ) ( gen_lane\[0\].u_rx_lane.u_wr_gray_sync.stage1\[4\] CLK ) + USE CLOCK ;
END NETS

END DESIGN
