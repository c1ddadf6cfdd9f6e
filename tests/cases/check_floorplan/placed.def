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
COMPONENTS 10 ;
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
END COMPONENTS
PINS 2 ;
- log_valid + NET log_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) E ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) E ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 125280 ) ;
END SPECIALNETS
NETS 1 ;
- log_valid ( PIN log_valid ) ;
END NETS
END DESIGN
