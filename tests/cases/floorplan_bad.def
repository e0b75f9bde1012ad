# ============================================================================
# floorplan_bad.def : tile that misses every floorplan target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1444 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
  - bank0_context fakeram7_256x32 + PLACED ( 20000 0 ) N ;
  - bank0_window0 fakeram7_128x64 + PLACED ( 40000 10000 ) FN ;
  - input_register DFFHQNx1_ASAP7_75t_L + PLACED ( 39000 10800 ) N ;
END COMPONENTS

PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -36 0 ) ( 36 500 ) + PLACED ( 70000 0 ) N ;
  - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -500 -36 ) ( 0 36 ) + PLACED ( 80000 20000 ) N ;
  - ack_valid + NET ack_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -36 0 ) ( 36 500 ) + PLACED ( 40000 0 ) N ;
END PINS

NETS 3 ;
  - clk ( PIN clk ) ( input_register CLK ) ( bank0_context clk ) ( bank0_window0 clk ) ;
  - rx_valid ( PIN rx_valid ) ( input_register D ) ;
  - ack_valid ( PIN ack_valid ) ( input_register QN ) ;
END NETS

END DESIGN
