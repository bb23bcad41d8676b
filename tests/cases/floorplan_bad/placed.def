# =============================================================================
# placed.def -- a small floorplan that breaks its targets
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kahayan_ctu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222480 186570 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_a fakeram_256x128 + FIXED ( 16200 2160 ) N ;
    - bank_b fakeram_256x128 + FIXED ( 34000 2160 ) N ;
    - near_halo INVx1_ASAP7_75t_L + PLACED ( 33000 2160 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 8000 2160 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 150012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 222468 150012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 12 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 120012 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( bank_a clk ) ( bank_b clk ) ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) ;
    - req0_valid ( PIN req0_valid ) ( near_halo A ) ;
END NETS
END DESIGN
