VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196560 125280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3560 BY 1 STEP 54 0 ;
TRACKS X 16 DO 3071 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1958 STEP 64 LAYER M6 ;
TRACKS X 116 DO 2456 STEP 80 LAYER M8 ;
COMPONENTS 14 ;
- g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 2160 2160 ) N ;
- g_bank\[1\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 19160 2160 ) N ;
- g_bank\[2\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 36160 2160 ) N ;
- g_bank\[3\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 53160 2160 ) N ;
- g_bank\[4\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 70160 2160 ) N ;
- g_bank\[5\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 87160 2160 ) N ;
- g_bank\[6\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 104160 2160 ) N ;
- g_bank\[7\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 121160 2160 ) N ;
- u_log.g_ram\[0\].u_ram.u_ram fakeram_256x64 + FIXED ( 138160 2160 ) N ;
- u_log.g_ram\[1\].u_ram.u_ram fakeram_256x64 + FIXED ( 155160 2160 ) N ;
- spare_g00_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 180036 59940 ) N ;
- spare_g00_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 180036 60210 ) FS ;
- spare_g00_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 181440 59940 ) N ;
- spare_g01_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 150012 99900 ) N ;
END COMPONENTS
PINS 6 ;
- log_valid + NET log_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) E ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) E ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 39468 42 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 40044 42 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 40620 42 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 10000 500 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 10000 124780 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 52000 500 ) N
  + PORT + LAYER M7 ( -272 -500 ) ( 272 500 ) + FIXED ( 50000 124780 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 125280 ) ;
END SPECIALNETS
NETS 6 ;
- log_valid ( PIN log_valid ) ;
- clk_core ( PIN clk_core ) ( spare_g00_flop1 CLK ) ;
- scan_en ( PIN scan_en ) ( spare_g00_flop1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( spare_g00_flop0 SI ) ;
- spare_g00_low0 ( spare_g00_tie0 L ) ( spare_g00_flop0 CLK ) ( spare_g00_flop0 D ) ( spare_g00_flop0 SE ) ( spare_g00_flop1 SI ) + USE SIGNAL ;
- spare_g01_low0 ( spare_g01_tie0 L ) ( spare_g00_flop1 D ) + USE SIGNAL ;
END NETS
END DESIGN
