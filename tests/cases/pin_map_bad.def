VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1610360 2574560 ) ;
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 805230 245 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 1500000 1287280 ) N ;
    - gate_state[0] + NET gate_state[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 ) ;
END PINS
END DESIGN
