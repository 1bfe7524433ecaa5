VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 304290 203580 ) ;
COMPONENTS 12 ;
    - g_read\[0\].u_slice.u_sample0.u_macro fakeram7_2048x39 + FIXED ( 9080 35888 ) FS ;
    - g_read\[0\].u_slice.u_sample1.u_macro fakeram7_2048x39 + FIXED ( 29410 35888 ) S ;
    - g_read\[0\].u_slice.u_sample2.u_macro fakeram7_2048x39 + FIXED ( 74100 35888 ) FS ;
    - g_read\[1\].u_slice.u_sample0.u_macro fakeram7_2048x39 + FIXED ( 94430 35888 ) S ;
    - g_read\[1\].u_slice.u_sample1.u_macro fakeram7_2048x39 + FIXED ( 139120 35888 ) FS ;
    - g_read\[1\].u_slice.u_sample2.u_macro fakeram7_2048x39 + FIXED ( 159450 35888 ) S ;
    - g_read\[2\].u_slice.u_sample0.u_macro fakeram7_2048x39 + FIXED ( 187780 35888 ) FS ;
    - g_read\[2\].u_slice.u_sample1.u_macro fakeram7_2048x39 + FIXED ( 208110 35888 ) S ;
    - g_read\[2\].u_slice.u_sample2.u_macro fakeram7_2048x39 + FIXED ( 252800 35888 ) FS ;
    - g_read\[0\].u_slice.u_param.u_macro fakeram7_256x32 + FIXED ( 57740 35904 ) N ;
    - g_read\[1\].u_slice.u_param.u_macro fakeram7_256x32 + FIXED ( 280000 160464 ) N ;
    - g_read\[2\].u_slice.u_param.u_macro fakeram7_256x32 + FIXED ( 236440 35904 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 152148 42 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
