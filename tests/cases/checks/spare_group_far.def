VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hondara_mtx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 1620 ) ;
# group 02 stands beside group 01 in the west half, about 36 um from u_inv_1 at the east end
ROW ROW_0 asap7sc7p5t 1080 270 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 540 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 1080 810 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 9180 540 ) FS ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 540 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 27000 810 ) N ;
    - u_xor_0 XOR2xp5_ASAP7_75t_L + PLACED ( 36180 540 ) FS ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 45360 270 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 54000 1080 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 49680 270 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_L + PLACED ( 52920 540 ) FS ;
    - spare_g01_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 6480 810 ) N ;
    - spare_g01_tie1 TIELOx1_ASAP7_75t_L + PLACED ( 6480 1080 ) FS ;
    - spare_g01_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 6696 810 ) N ;
    - spare_g01_and0 AND2x2_ASAP7_75t_L + PLACED ( 8100 810 ) N ;
    - spare_g01_aoi0 AOI22x1_ASAP7_75t_L + PLACED ( 6696 1080 ) FS ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + PLACED ( 7344 1080 ) FS ;
    - spare_g02_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 17280 810 ) N ;
    - spare_g02_or0 OR2x2_ASAP7_75t_L + PLACED ( 17496 810 ) N ;
    - spare_g02_ao0 AO21x1_ASAP7_75t_L + PLACED ( 17874 810 ) N ;
    - spare_g02_oa0 OA21x2_ASAP7_75t_L + PLACED ( 17496 1080 ) FS ;
    - spare_g02_buf0 BUFx4_ASAP7_75t_L + PLACED ( 17928 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 810 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 540 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 56148 1080 ) N ;
END PINS
NETS 13 ;
    - clk_core ( PIN clk_core ) ( u_reg_0 CLK ) ( u_reg_1 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_inv_0 A ) ;
    - data_out ( u_inv_1 Y ) ( PIN data_out ) ;
    - n_0 ( u_inv_0 Y ) ( u_nand_0 A ) ;
    - n_1 ( u_nand_0 Y ) ( u_reg_0 D ) ;
    - n_2 ( u_reg_0 QN ) ( u_buf_0 A ) ;
    - n_3 ( u_buf_0 Y ) ( u_xor_0 A ) ;
    - n_4 ( u_reg_1 QN ) ( u_xor_0 B ) ( u_nand_0 B ) ;
    - n_5 ( u_xor_0 Y ) ( u_reg_1 D ) ( u_inv_1 A ) ;
    - spare_g01_low0 ( spare_g01_tie0 L ) ( spare_g01_flop0 D ) ( spare_g01_flop0 SI ) ( spare_g01_flop0 SE )
      ( spare_g01_flop0 CLK ) ( spare_g01_inv0 A ) ;
    - spare_g01_low1 ( spare_g01_tie1 L ) ( spare_g01_and0 A ) ( spare_g01_and0 B ) ( spare_g01_aoi0 A1 )
      ( spare_g01_aoi0 A2 ) ( spare_g01_aoi0 B1 ) ( spare_g01_aoi0 B2 ) ;
    - spare_g01_inv0_y ( spare_g01_inv0 Y ) ;
    - spare_g02_low0 ( spare_g02_tie0 L ) ( spare_g02_or0 A ) ( spare_g02_or0 B ) ( spare_g02_ao0 A1 )
      ( spare_g02_ao0 A2 ) ( spare_g02_ao0 B ) ( spare_g02_oa0 A1 ) ( spare_g02_oa0 A2 ) ( spare_g02_oa0 B )
      ( spare_g02_buf0 A ) ;
END NETS
END DESIGN
