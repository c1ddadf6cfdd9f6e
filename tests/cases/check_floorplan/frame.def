VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196560 125280 ) ;
PINS 6 ;
- log_valid + NET log_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 150012 125238 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 84588 42 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 39468 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 40044 42 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 10000 500 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 10000 124780 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 50000 500 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 50000 124780 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 30000 500 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 30000 124780 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 70000 500 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 70000 124780 ) N ;
END PINS
END DESIGN
