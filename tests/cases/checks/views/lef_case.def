VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
# two M7 straps to both edges, and one net from the west edge over M6 and M7 to the north edge
TRACKS X 16 DO 168 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M7 ;
TRACKS X 60 DO 224 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 2000 500 ) N
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 2000 4900 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 6000 500 ) N
      + PORT
        + LAYER M7 ( -272 -500 ) ( 272 500 )
        + FIXED ( 6000 4900 ) N ;
    - log_valid + NET loop + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8076 5358 ) N ;
    - stim_ready + NET loop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 5400 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 6000 0 ) ( 6000 5400 ) ;
END SPECIALNETS
NETS 1 ;
    - loop ( PIN stim_ready ) ( PIN log_valid ) + USE SIGNAL
      + ROUTED M4 ( 42 2700 ) ( 3012 * ) VIA45
      NEW M5 ( 3012 2700 ) ( * 3216 ) VIA56
      NEW M6 ( 3012 3216 ) ( 4048 * ) VIA67
      NEW M7 ( 4048 3216 ) ( * 5008 ) VIA67
      NEW M6 ( 4048 5008 ) ( 8076 * ) VIA56
      NEW M5 ( 8076 5008 ) ( * 5358 ) ;
END NETS
END DESIGN
