VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
# one flip-flop between stim_ready and stim_valid, behind one clock buffer
COMPONENTS 3 ;
    - u_clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_output_buffer BUFx2_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5388 42 ) N ;
    - stim_ready + NET stim_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2700 ) N ;
    - stim_valid + NET stim_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8076 5358 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( u_clock_buffer Y ) ( u_flop CLK ) + USE CLOCK ;
    - stim_ready ( PIN stim_ready ) ( u_flop D ) ;
    - flop_out ( u_flop QN ) ( u_output_buffer A ) ;
    - stim_valid ( u_output_buffer Y ) ( PIN stim_valid ) ;
END NETS
END DESIGN
