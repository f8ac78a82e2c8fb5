VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN triangle_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178308 119610 ) ;
COMPONENTS 11 ;
    - u_cb0.u_macro fakeram7_128x64 + FIXED ( 67240 95040 ) FN ;
    - u_cb1.u_macro fakeram7_128x64 + FIXED ( 94348 95040 ) N ;
    - u_dw0.u_macro fakeram_256x64 + FIXED ( 94348 49680 ) FN ;
    - u_dw1.u_macro fakeram_256x64 + FIXED ( 119068 49680 ) FN ;
    - u_dw2.u_macro fakeram_256x64 + FIXED ( 135788 49680 ) FN ;
    - u_dw3.u_macro fakeram_256x64 + FIXED ( 160508 49680 ) N ;
    - u_nl.u_macro fakeram7_128x64 + FIXED ( 160508 2160 ) N ;
    - u_tw0.u_macro fakeram_256x64 + FIXED ( 1080 49680 ) FN ;
    - u_tw1.u_macro fakeram_256x64 + FIXED ( 25800 49680 ) N ;
    - u_tw2.u_macro fakeram_256x64 + FIXED ( 42520 49680 ) FN ;
    - u_tw3.u_macro fakeram_256x64 + FIXED ( 67240 49680 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -34 ) ( 16 35 ) + FIXED ( 89208 119575 ) N ;
    - fab_in_data[0] + NET fab_in_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 70524 ) N ;
    - fab_out_data[0] + NET fab_out_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 178266 70524 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 84132 42 ) S ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 99468 42 ) N ;
END PINS
END DESIGN
