VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN triangle_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191970 101250 ) ;
COMPONENTS 11 ;
    - u_cb0.u_macro fakeram7_128x64 + FIXED ( 69240 77760 ) FN ;
    - u_cb1.u_macro fakeram7_128x64 + FIXED ( 106010 77760 ) N ;
    - u_dw0.u_macro fakeram_256x64 + FIXED ( 106010 32400 ) FN ;
    - u_dw1.u_macro fakeram_256x64 + FIXED ( 131730 32400 ) FN ;
    - u_dw2.u_macro fakeram_256x64 + FIXED ( 148450 32400 ) FN ;
    - u_dw3.u_macro fakeram_256x64 + FIXED ( 174170 32400 ) N ;
    - u_nl.u_macro fakeram7_128x64 + FIXED ( 174170 2160 ) N ;
    - u_tw0.u_macro fakeram_256x64 + FIXED ( 1080 32400 ) FN ;
    - u_tw1.u_macro fakeram_256x64 + FIXED ( 26800 32400 ) N ;
    - u_tw2.u_macro fakeram_256x64 + FIXED ( 43520 32400 ) FN ;
    - u_tw3.u_macro fakeram_256x64 + FIXED ( 69240 32400 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -34 ) ( 16 35 ) + FIXED ( 106128 101215 ) N ;
    - fab_in_data[0] + NET fab_in_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 46764 ) N ;
    - fab_out_data[0] + NET fab_out_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 191928 46764 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 100332 42 ) S ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 125964 42 ) N ;
END PINS
END DESIGN
