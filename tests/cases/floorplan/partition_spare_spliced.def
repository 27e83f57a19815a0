VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN test_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 10 ;
    - ram0 fakeram_test + FIXED ( 1000 5000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 2000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 8000 ) N ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 14000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
    - buf_r0 BUFx2_ASAP7_75t_R + PLACED ( 14000 6000 ) N ;
    - buf_r1 BUFx2_ASAP7_75t_R + PLACED ( 14000 25000 ) N ;
    - buf_sl0 BUFx2_ASAP7_75t_SL + PLACED ( 14000 12000 ) N ;
    - spare_island_0_0_tie BUFx2_ASAP7_75t_R + PLACED ( 14000 16000 ) N ;
    - spare_island_0_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 22000 ) N ;
END COMPONENTS
PINS 10 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 15000 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 30000 15000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 15000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 9000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 11000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 13000 0 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M6
        RECT ( 0 3333 ) ( 30000 6667 ) ;
    - LAYER M6
        RECT ( 0 13333 ) ( 30000 16667 ) ;
    - LAYER M6
        RECT ( 0 23333 ) ( 30000 26667 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 2700 ) ( 29000 2700 )
      NEW M6 288 + SHAPE STRIPE ( 1000 7700 ) ( 29000 7700 )
      NEW M6 288 + SHAPE STRIPE ( 1000 12700 ) ( 29000 12700 )
      NEW M6 288 + SHAPE STRIPE ( 1000 17700 ) ( 29000 17700 )
      NEW M6 288 + SHAPE STRIPE ( 1000 22700 ) ( 29000 22700 )
      NEW M6 288 + SHAPE STRIPE ( 1000 27700 ) ( 29000 27700 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 2300 ) ( 29000 2300 )
      NEW M6 288 + SHAPE STRIPE ( 1000 7300 ) ( 29000 7300 )
      NEW M6 288 + SHAPE STRIPE ( 1000 12300 ) ( 29000 12300 )
      NEW M6 288 + SHAPE STRIPE ( 1000 17300 ) ( 29000 17300 )
      NEW M6 288 + SHAPE STRIPE ( 1000 22300 ) ( 29000 22300 )
      NEW M6 288 + SHAPE STRIPE ( 1000 27300 ) ( 29000 27300 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( ram0 clk ) ( spare_island_0_0_flop_0 CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( buf_r1 A ) + USE SIGNAL ;
    - hclk_buffered ( buf_r1 Y ) ( u_sync.stage1 CLK ) ( f3 CLK ) + USE SIGNAL ;
    - a_in ( PIN a_in ) ( buf_sl0 A ) ( u_sync.stage1 D ) + USE SIGNAL ;
    - b_out ( PIN b_out ) ( buf_sl0 Y ) ( f0 D ) ( f1 D ) ( f3 D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( u_sync.stage1 SE ) ( f3 SE ) ( spare_island_0_0_flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( buf_r0 A ) + USE SIGNAL ;
    - q0_buffered ( buf_r0 Y ) ( spare_island_0_0_flop_0 SI ) + USE SIGNAL ;
    - spare_q ( spare_island_0_0_flop_0 QN ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.stage1 SI ) + USE SIGNAL ;
    - q2 ( u_sync.stage1 QN ) ( f3 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 QN ) + USE SIGNAL ;
    - spare_island_0_0_tie_lo ( spare_island_0_0_tie Y ) ( spare_island_0_0_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
