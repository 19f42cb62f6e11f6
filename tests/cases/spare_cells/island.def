VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 520 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_unit.state_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _001_ NAND2x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 12150 1080 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 12474 1080 ) N ;
    - spare_00_inv1_0 INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - spare_00_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 10962 1350 ) FS ;
    - spare_00_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 11232 1350 ) FS ;
    - spare_00_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 11394 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_unit.state_q CLK ) ( spare_00_flop_0 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( _001_ A ) ;
    - state ( u_unit.state_q QN ) ( _001_ B ) ( _002_ A ) ;
    - next ( _001_ Y ) ( u_unit.state_q D ) ;
    - data_out ( PIN data_out ) ( _002_ Y ) ;
    - scan_en ( PIN scan_en ) ( u_unit.state_q SE ) ;
    - scan_in ( PIN scan_in ) ( u_unit.state_q SI ) ;
    - spare_00_lo ( spare_00_tielo_0 L ) ( spare_00_flop_0 D ) ( spare_00_flop_0 SI ) ( spare_00_flop_0 SE ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_inv1_0 A ) ( spare_00_buf2_0 A ) ;
    - spare_00_hi ( spare_00_tiehi_0 H ) ;
    - spare_00_nand2_out ( spare_00_nand2_0 Y ) ;
END NETS
END DESIGN
