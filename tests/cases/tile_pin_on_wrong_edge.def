VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 89910 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 98 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 FS DO 98 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1350 1890 N DO 98 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1350 2160 FS DO 98 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1350 2430 N DO 98 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1350 2700 FS DO 98 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1350 ) N ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2754 1350 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 3510 1350 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4266 1350 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
    - scan_in_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 2754 1620 ) N ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_R + PLACED ( 3510 1620 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4266 1620 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 1350 1890 ) N ;
    - scan_in_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 2754 1890 ) N ;
    - scan_out_gate_2 AND2x2_ASAP7_75t_R + PLACED ( 3510 1890 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 4266 1890 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2160 ) N ;
    - scan_in_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 2754 2160 ) N ;
    - scan_out_gate_3 AND2x2_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 4266 2160 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 1350 2430 ) N ;
    - scan_in_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 2754 2430 ) N ;
    - scan_out_gate_4 AND2x2_ASAP7_75t_R + PLACED ( 3510 2430 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 4266 2430 ) N ;
    - test_mode_buffer BUFx2_ASAP7_75t_R + PLACED ( 5022 1350 ) N ;
    - pass_buffer BUFx2_ASAP7_75t_R + PLACED ( 5022 1620 ) N ;
    - valid_buffer BUFx2_ASAP7_75t_R + PLACED ( 5022 1890 ) N ;
END COMPONENTS
PINS 19 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3084 70 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3228 70 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3372 70 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3516 70 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3660 70 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3804 70 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 3948 70 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4092 70 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4236 70 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4380 70 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4524 70 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4668 70 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4812 70 ) N ;
    - in_data[6] + NET in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 7930 40044 ) N ;
    - in_data[70] + NET in_data[70] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 40236 ) N ;
    - pass_data[6] + NET pass_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 70 40236 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 4044 89840 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2652 -144 ) ( 2652 144 )
        + FIXED ( 4000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -2652 -144 ) ( 2652 144 )
        + FIXED ( 4000 10384 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1350 10000 ) ( 6654 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1350 10384 ) ( 6654 10384 ) ;
END SPECIALNETS
NETS 33 ;
    - clk ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_en ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( PIN scan_en ) + USE SIGNAL ;
    - in_data[6] ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ( PIN in_data[6] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_buffer_0_net ( scan_in_buffer_0 Y ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( scan_out_gate_0 A ) ( valid_buffer A ) + USE SIGNAL ;
    - test_mode_buffer_net ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) ( scan_out_gate_4 B ) ( test_mode_buffer Y ) + USE SIGNAL ;
    - scan_out_gate_0_net ( scan_out_gate_0 Y ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer_1 A ) + USE SIGNAL ;
    - scan_in_buffer_1_net ( scan_in_buffer_1 Y ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out_gate_1_net ( scan_out_gate_1 Y ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_in_buffer_2 A ) + USE SIGNAL ;
    - scan_in_buffer_2_net ( scan_in_buffer_2 Y ) ( f2 SI ) + USE SIGNAL ;
    - q2 ( f2 QN ) ( scan_out_gate_2 A ) + USE SIGNAL ;
    - scan_out_gate_2_net ( scan_out_gate_2 Y ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_in_buffer_3 A ) + USE SIGNAL ;
    - scan_in_buffer_3_net ( scan_in_buffer_3 Y ) ( f3 SI ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( scan_out_gate_3 A ) + USE SIGNAL ;
    - scan_out_gate_3_net ( scan_out_gate_3 Y ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_in_buffer_4 A ) + USE SIGNAL ;
    - scan_in_buffer_4_net ( scan_in_buffer_4 Y ) ( f4 SI ) + USE SIGNAL ;
    - q4 ( f4 QN ) ( scan_out_gate_4 A ) + USE SIGNAL ;
    - scan_out_gate_4_net ( scan_out_gate_4 Y ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( test_mode_buffer A ) + USE SIGNAL ;
    - in_data[70] ( PIN in_data[70] ) ( pass_buffer A ) + USE SIGNAL ;
    - pass_data[6] ( pass_buffer Y ) ( PIN pass_data[6] ) + USE SIGNAL ;
    - out_valid ( valid_buffer Y ) ( PIN out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
