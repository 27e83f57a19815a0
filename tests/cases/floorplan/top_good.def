VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN test_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 60000 ) ;
COMPONENTS 5 ;
    - part0 part_test + FIXED ( 5000 5000 ) N ;
    - part1 part_test + FIXED ( 55000 5000 ) N ;
    - part2 part_test + FIXED ( 105000 5000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 150000 20000 ) N ;
    - buf_r0 BUFx2_ASAP7_75t_R + PLACED ( 150000 30000 ) N ;
END COMPONENTS
PINS 7 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 30000 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 160000 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 80000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 62000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 64000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 66000 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( f0 CLK ) ( part0 clk ) ( part1 clk ) ( part2 clk ) + USE SIGNAL ;
    - a_in ( PIN a_in ) ( buf_r0 A ) + USE SIGNAL ;
    - b_out ( PIN b_out ) ( buf_r0 Y ) ( f0 D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
