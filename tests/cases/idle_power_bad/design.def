VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rwf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 280 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 280 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - next_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 3996 4050 ) N ;
    - next_gate_1 NOR2x1_ASAP7_75t_R + PLACED ( 4536 4050 ) N ;
    - next_gate_2 NOR2x1_ASAP7_75t_R + PLACED ( 5076 4050 ) N ;
    - next_gate_3 NOR2x1_ASAP7_75t_R + PLACED ( 5616 4050 ) N ;
    - next_gate_4 NOR2x1_ASAP7_75t_R + PLACED ( 6156 4050 ) N ;
    - next_gate_5 NOR2x1_ASAP7_75t_R + PLACED ( 6696 4050 ) N ;
    - next_gate_6 NOR2x1_ASAP7_75t_R + PLACED ( 3996 4320 ) N ;
    - next_gate_7 NOR2x1_ASAP7_75t_R + PLACED ( 4536 4320 ) N ;
    - output_0 BUFx2_ASAP7_75t_R + PLACED ( 5076 4320 ) N ;
    - output_1 BUFx2_ASAP7_75t_R + PLACED ( 5616 4320 ) N ;
    - output_2 BUFx2_ASAP7_75t_R + PLACED ( 6156 4320 ) N ;
    - output_3 BUFx2_ASAP7_75t_R + PLACED ( 6696 4320 ) N ;
    - output_4 BUFx2_ASAP7_75t_R + PLACED ( 3996 4590 ) N ;
    - output_5 BUFx2_ASAP7_75t_R + PLACED ( 4536 4590 ) N ;
    - output_6 BUFx2_ASAP7_75t_R + PLACED ( 5076 4590 ) N ;
    - output_7 BUFx2_ASAP7_75t_R + PLACED ( 5616 4590 ) N ;
    - reset_inverter INVx1_ASAP7_75t_R + PLACED ( 6156 4590 ) N ;
    - state_0 SDFHx1_ASAP7_75t_R + PLACED ( 6696 4590 ) N ;
    - state_1 SDFHx1_ASAP7_75t_R + PLACED ( 3996 4860 ) N ;
    - state_2 SDFHx1_ASAP7_75t_R + PLACED ( 4536 4860 ) N ;
    - state_3 SDFHx1_ASAP7_75t_R + PLACED ( 5076 4860 ) N ;
    - state_4 SDFHx1_ASAP7_75t_R + PLACED ( 5616 4860 ) N ;
    - state_5 SDFHx1_ASAP7_75t_R + PLACED ( 6156 4860 ) N ;
    - state_6 SDFHx1_ASAP7_75t_R + PLACED ( 6696 4860 ) N ;
    - state_7 SDFHx1_ASAP7_75t_R + PLACED ( 3996 5130 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 4536 5130 ) N ;
END COMPONENTS
PINS 12 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - count[0] + NET count[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[1] + NET count[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[2] + NET count[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[3] + NET count[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[4] + NET count[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[5] + NET count[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[6] + NET count[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - count[7] + NET count[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - clk ( PIN clk ) ( state_7 CLK ) ( state_6 CLK ) ( state_5 CLK ) ( state_4 CLK ) ( state_3 CLK ) ( state_2 CLK )
      ( state_1 CLK ) ( state_0 CLK ) + USE SIGNAL ;
    - count[0] ( PIN count[0] ) ( output_0 Y ) + USE SIGNAL ;
    - count[1] ( PIN count[1] ) ( output_1 Y ) + USE SIGNAL ;
    - count[2] ( PIN count[2] ) ( output_2 Y ) + USE SIGNAL ;
    - count[3] ( PIN count[3] ) ( output_3 Y ) + USE SIGNAL ;
    - count[4] ( PIN count[4] ) ( output_4 Y ) + USE SIGNAL ;
    - count[5] ( PIN count[5] ) ( output_5 Y ) + USE SIGNAL ;
    - count[6] ( PIN count[6] ) ( output_6 Y ) + USE SIGNAL ;
    - count[7] ( PIN count[7] ) ( output_7 Y ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) + USE SIGNAL ;
    - low ( tie L ) ( state_7 SI ) ( state_7 SE ) ( state_6 SI ) ( state_6 SE ) ( state_5 SI ) ( state_5 SE )
      ( state_4 SI ) ( state_4 SE ) ( state_3 SI ) ( state_3 SE ) ( state_2 SI ) ( state_2 SE ) ( state_1 SI ) ( state_1 SE )
      ( state_0 SI ) ( state_0 SE ) + USE SIGNAL ;
    - next_0 ( state_0 D ) ( next_gate_0 Y ) + USE SIGNAL ;
    - next_1 ( state_1 D ) ( next_gate_1 Y ) + USE SIGNAL ;
    - next_2 ( state_2 D ) ( next_gate_2 Y ) + USE SIGNAL ;
    - next_3 ( state_3 D ) ( next_gate_3 Y ) + USE SIGNAL ;
    - next_4 ( state_4 D ) ( next_gate_4 Y ) + USE SIGNAL ;
    - next_5 ( state_5 D ) ( next_gate_5 Y ) + USE SIGNAL ;
    - next_6 ( state_6 D ) ( next_gate_6 Y ) + USE SIGNAL ;
    - next_7 ( state_7 D ) ( next_gate_7 Y ) + USE SIGNAL ;
    - reset ( reset_inverter Y ) ( next_gate_7 A ) ( next_gate_6 A ) ( next_gate_5 A ) ( next_gate_4 A ) ( next_gate_3 A ) ( next_gate_2 A )
      ( next_gate_1 A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reset_inverter A ) ( next_gate_0 A ) + USE SIGNAL ;
    - state_n_0 ( state_0 QN ) ( output_0 A ) ( next_gate_1 B ) + USE SIGNAL ;
    - state_n_1 ( state_1 QN ) ( output_1 A ) ( next_gate_2 B ) + USE SIGNAL ;
    - state_n_2 ( state_2 QN ) ( output_2 A ) ( next_gate_3 B ) + USE SIGNAL ;
    - state_n_3 ( state_3 QN ) ( output_3 A ) ( next_gate_4 B ) + USE SIGNAL ;
    - state_n_4 ( state_4 QN ) ( output_4 A ) ( next_gate_5 B ) + USE SIGNAL ;
    - state_n_5 ( state_5 QN ) ( output_5 A ) ( next_gate_6 B ) + USE SIGNAL ;
    - state_n_6 ( state_6 QN ) ( output_6 A ) ( next_gate_7 B ) + USE SIGNAL ;
    - state_n_7 ( state_7 QN ) ( output_7 A ) ( next_gate_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
