VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 14040 ) ;
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 3 ;
    - u_port_in BUFx3_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_port_out BUFx3_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_left BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - data_in ( PIN data_in ) ( u_port_in A ) ;
    - data ( u_port_in Y ) ( u_port_out A ) ( u_left A ) ;
    - data_out ( PIN data_out ) ( u_port_out Y ) ;
    - left ( u_left Y ) ;
END NETS
END DESIGN
