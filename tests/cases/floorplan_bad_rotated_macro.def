# d2dx_port macros with one replay macro rotated by 90 degrees
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2dx_port ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 298080 198720 ) ;

COMPONENTS 16 ;
    - u_capture.u_data_b0_w0.u_macro fakeram_256x64 + FIXED ( 202608 110160 ) FN ;
    - u_capture.u_data_b0_w1.u_macro fakeram_256x64 + FIXED ( 202608 153360 ) FN ;
    - u_capture.u_data_b0_w2.u_macro fakeram_256x64 + FIXED ( 230256 110160 ) N ;
    - u_capture.u_data_b0_w3.u_macro fakeram_256x64 + FIXED ( 230256 153360 ) N ;
    - u_capture.u_data_b1_w0.u_macro fakeram_256x64 + FIXED ( 251424 110160 ) FN ;
    - u_capture.u_data_b1_w1.u_macro fakeram_256x64 + FIXED ( 251424 153360 ) FN ;
    - u_capture.u_data_b1_w2.u_macro fakeram_256x64 + FIXED ( 279072 110160 ) N ;
    - u_capture.u_data_b1_w3.u_macro fakeram_256x64 + FIXED ( 279072 153360 ) N ;
    - u_capture.u_tag_b0.u_macro fakeram7_256x32 + FIXED ( 189648 110160 ) N ;
    - u_capture.u_tag_b1.u_macro fakeram7_256x32 + FIXED ( 189648 153360 ) N ;
    - u_replay.u_ram_b0_hi.u_macro fakeram_256x128 + FIXED ( 57456 101520 ) N ;
    - u_replay.u_ram_b0_lo.u_macro fakeram_256x128 + FIXED ( 29808 101520 ) W ;
    - u_replay.u_ram_b1_hi.u_macro fakeram_256x128 + FIXED ( 106272 101520 ) N ;
    - u_replay.u_ram_b1_lo.u_macro fakeram_256x128 + FIXED ( 78624 101520 ) FN ;
    - u_script.u_ram_b0.u_macro fakeram_256x64 + FIXED ( 2160 110160 ) FN ;
    - u_script.u_ram_b1.u_macro fakeram_256x64 + FIXED ( 2160 153360 ) FN ;
END COMPONENTS

END DESIGN
