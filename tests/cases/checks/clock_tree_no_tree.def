VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
# four flip-flops clocked straight from the pins, with no tree
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - core_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - core_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
    - trace_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - trace_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5400 ) N ;
    - clk_trace + NET clk_trace + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 6000 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( core_0 CLK ) ( core_1 CLK ) + USE CLOCK ;
    - clk_trace ( PIN clk_trace ) ( trace_0 CLK ) ( trace_1 CLK ) + USE CLOCK ;
    - core_a ( core_0 QN ) ( core_1 D ) ;
    - core_b ( core_1 QN ) ( core_0 D ) ;
    - trace_a ( trace_0 QN ) ( trace_1 D ) ;
    - trace_b ( trace_1 QN ) ( trace_0 D ) ;
END NETS
END DESIGN
