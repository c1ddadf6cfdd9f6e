VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
# the M7 strap of VDD is 5 um wide
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW M7 5000 + SHAPE STRIPE ( 6000 0 ) ( 6000 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 )
      NEW M7 544 + SHAPE STRIPE ( 14000 0 ) ( 14000 20000 ) ;
END SPECIALNETS
END DESIGN
