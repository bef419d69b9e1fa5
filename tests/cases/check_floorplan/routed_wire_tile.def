VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN efpga_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 7560 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 67 ;
    - ring_gate ICGx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - fabric_0 SDFHx1_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - lockup_0_tree DLLx1_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
    - ring_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 3672 540 ) N ;
    - lockup_0_end DLLx1_ASAP7_75t_R + PLACED ( 5022 540 ) N ;
    - fabric_1 SDFHx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - lockup_1_tree DLLx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - ring_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - lockup_1_end DLLx1_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - fabric_2 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - lockup_2_tree DLLx1_ASAP7_75t_R + PLACED ( 6210 1080 ) N ;
    - ring_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - lockup_2_end DLLx1_ASAP7_75t_R + PLACED ( 1890 1620 ) N ;
    - fabric_3 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - lockup_3_tree DLLx1_ASAP7_75t_R + PLACED ( 4050 1620 ) N ;
    - ring_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - ring_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - ring_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 1890 2160 ) N ;
    - lockup_3_end DLLx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - fabric_4 SDFHx1_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
    - lockup_4_tree DLLx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - ring_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - lockup_4_end DLLx1_ASAP7_75t_R + PLACED ( 1890 2700 ) N ;
    - fabric_5 SDFHx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - lockup_5_tree DLLx1_ASAP7_75t_R + PLACED ( 4050 2700 ) N ;
    - ring_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - lockup_5_end DLLx1_ASAP7_75t_R + PLACED ( 6210 2700 ) N ;
    - fabric_6 SDFHx1_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - lockup_6_tree DLLx1_ASAP7_75t_R + PLACED ( 1890 3240 ) N ;
    - ring_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - lockup_6_end DLLx1_ASAP7_75t_R + PLACED ( 4050 3240 ) N ;
    - fabric_7 SDFHx1_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - lockup_7_tree DLLx1_ASAP7_75t_R + PLACED ( 6210 3240 ) N ;
    - ring_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 3780 ) N ;
    - lockup_7_end DLLx1_ASAP7_75t_R + PLACED ( 1890 3780 ) N ;
    - fabric_8 SDFHx1_ASAP7_75t_R + PLACED ( 2700 3780 ) N ;
    - lockup_8_tree DLLx1_ASAP7_75t_R + PLACED ( 4050 3780 ) N ;
    - ring_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - lockup_8_end DLLx1_ASAP7_75t_R + PLACED ( 6210 3780 ) N ;
    - fabric_9 SDFHx1_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
    - lockup_9_tree DLLx1_ASAP7_75t_R + PLACED ( 1890 4320 ) N ;
    - ring_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 4320 ) N ;
    - lockup_9_end DLLx1_ASAP7_75t_R + PLACED ( 4050 4320 ) N ;
    - fabric_10 SDFHx1_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - lockup_10_tree DLLx1_ASAP7_75t_R + PLACED ( 6210 4320 ) N ;
    - ring_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 4860 ) N ;
    - lockup_10_end DLLx1_ASAP7_75t_R + PLACED ( 1890 4860 ) N ;
    - fabric_11 SDFHx1_ASAP7_75t_R + PLACED ( 2700 4860 ) N ;
    - lockup_11_tree DLLx1_ASAP7_75t_R + PLACED ( 4050 4860 ) N ;
    - ring_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 4860 ) N ;
    - lockup_11_end DLLx1_ASAP7_75t_R + PLACED ( 6210 4860 ) N ;
    - fabric_12 SDFHx1_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
    - lockup_12_tree DLLx1_ASAP7_75t_R + PLACED ( 1890 5400 ) N ;
    - ring_12_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 5400 ) N ;
    - lockup_12_end DLLx1_ASAP7_75t_R + PLACED ( 4050 5400 ) N ;
    - fabric_13 SDFHx1_ASAP7_75t_R + PLACED ( 4860 5400 ) N ;
    - lockup_13_tree DLLx1_ASAP7_75t_R + PLACED ( 6210 5400 ) N ;
    - ring_13_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 5940 ) N ;
    - lockup_13_end DLLx1_ASAP7_75t_R + PLACED ( 1890 5940 ) N ;
    - fabric_14 SDFHx1_ASAP7_75t_R + PLACED ( 2700 5940 ) N ;
    - lockup_14_tree DLLx1_ASAP7_75t_R + PLACED ( 4050 5940 ) N ;
    - ring_14_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 5940 ) N ;
    - lockup_14_end DLLx1_ASAP7_75t_R + PLACED ( 6210 5940 ) N ;
    - fabric_15 SDFHx1_ASAP7_75t_R + PLACED ( 540 6480 ) N ;
    - lockup_15_tree DLLx1_ASAP7_75t_R + PLACED ( 1890 6480 ) N ;
    - ring_15_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 6480 ) N ;
    - lockup_15_end DLLx1_ASAP7_75t_R + PLACED ( 4050 6480 ) N ;
END COMPONENTS
PINS 39 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 900 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 1260 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 1260 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 1620 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 1620 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 1980 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 1980 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 2340 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 2340 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 2700 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 2700 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 3060 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 3060 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 3420 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 3420 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 3780 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 3780 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 4140 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 4140 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 4500 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 4500 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 4860 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 4860 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 5220 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 5220 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 5580 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 5580 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 5940 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 5940 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 6300 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 7548 6300 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 2000 12 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 2600 12 ) N ;
    - cfg_shift + NET cfg_shift + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 3200 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 3800 12 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 4400 12 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -3000 -144 ) ( 3000 144 )
        + FIXED ( 3780 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -3000 -144 ) ( 3000 144 )
        + FIXED ( 3780 4000 ) N ;
END PINS
NETS 88 ;
    - cfg_clk ( PIN cfg_clk ) ( ring_gate CLK ) + USE SIGNAL ;
    - ring_clk ( ring_gate GCLK ) ( ring_0_0 CLK ) ( lockup_0_end CLK ) ( ring_1_0 CLK ) ( lockup_1_end CLK ) ( ring_2_0 CLK ) ( lockup_2_end CLK ) ( ring_3_0 CLK ) ( ring_3_1 CLK ) ( ring_3_2 CLK ) ( lockup_3_end CLK ) ( ring_4_0 CLK ) ( lockup_4_end CLK ) ( ring_5_0 CLK ) ( lockup_5_end CLK ) ( ring_6_0 CLK ) ( lockup_6_end CLK ) ( ring_7_0 CLK ) ( lockup_7_end CLK ) ( ring_8_0 CLK ) ( lockup_8_end CLK ) ( ring_9_0 CLK ) ( lockup_9_end CLK ) ( ring_10_0 CLK ) ( lockup_10_end CLK ) ( ring_11_0 CLK ) ( lockup_11_end CLK ) ( ring_12_0 CLK ) ( lockup_12_end CLK ) ( ring_13_0 CLK ) ( lockup_13_end CLK ) ( ring_14_0 CLK ) ( lockup_14_end CLK ) ( ring_15_0 CLK ) ( lockup_15_end CLK ) + USE SIGNAL ;
    - cfg_shift ( PIN cfg_shift ) ( ring_gate ENA ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( ring_gate SE ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( fabric_0 CLK ) ( lockup_0_tree CLK ) ( fabric_1 CLK ) ( lockup_1_tree CLK ) ( fabric_2 CLK ) ( lockup_2_tree CLK ) ( fabric_3 CLK ) ( lockup_3_tree CLK ) ( fabric_4 CLK ) ( lockup_4_tree CLK ) ( fabric_5 CLK ) ( lockup_5_tree CLK ) ( fabric_6 CLK ) ( lockup_6_tree CLK ) ( fabric_7 CLK ) ( lockup_7_tree CLK ) ( fabric_8 CLK ) ( lockup_8_tree CLK ) ( fabric_9 CLK ) ( lockup_9_tree CLK ) ( fabric_10 CLK ) ( lockup_10_tree CLK ) ( fabric_11 CLK ) ( lockup_11_tree CLK ) ( fabric_12 CLK ) ( lockup_12_tree CLK ) ( fabric_13 CLK ) ( lockup_13_tree CLK ) ( fabric_14 CLK ) ( lockup_14_tree CLK ) ( fabric_15 CLK ) ( lockup_15_tree CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( fabric_0 SE ) ( ring_0_0 SE ) ( fabric_1 SE ) ( ring_1_0 SE ) ( fabric_2 SE ) ( ring_2_0 SE ) ( fabric_3 SE ) ( ring_3_0 SE ) ( ring_3_1 SE ) ( ring_3_2 SE ) ( fabric_4 SE ) ( ring_4_0 SE ) ( fabric_5 SE ) ( ring_5_0 SE ) ( fabric_6 SE ) ( ring_6_0 SE ) ( fabric_7 SE ) ( ring_7_0 SE ) ( fabric_8 SE ) ( ring_8_0 SE ) ( fabric_9 SE ) ( ring_9_0 SE ) ( fabric_10 SE ) ( ring_10_0 SE ) ( fabric_11 SE ) ( ring_11_0 SE ) ( fabric_12 SE ) ( ring_12_0 SE ) ( fabric_13 SE ) ( ring_13_0 SE ) ( fabric_14 SE ) ( ring_14_0 SE ) ( fabric_15 SE ) ( ring_15_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( fabric_0 SI ) + USE SIGNAL ;
    - fabric_0_q ( fabric_0 QN ) ( lockup_0_tree D ) + USE SIGNAL ;
    - lockup_0_tree_q ( lockup_0_tree Q ) ( ring_0_0 SI ) + USE SIGNAL ;
    - ring_0_0_q ( ring_0_0 QN ) ( lockup_0_end D ) + USE SIGNAL ;
    - lockup_0_end_q ( lockup_0_end Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( fabric_1 SI ) + USE SIGNAL ;
    - fabric_1_q ( fabric_1 QN ) ( lockup_1_tree D ) + USE SIGNAL
      + ROUTED M1 ( 10000 20000 ) ( * 21000 ) V1_0
      NEW M2 ( 10000 21000 ) ( 12000 * ) ;
    - lockup_1_tree_q ( lockup_1_tree Q ) ( ring_1_0 SI ) + USE SIGNAL ;
    - ring_1_0_q ( ring_1_0 QN ) ( lockup_1_end D ) + USE SIGNAL ;
    - lockup_1_end_q ( lockup_1_end Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( fabric_2 SI ) + USE SIGNAL ;
    - fabric_2_q ( fabric_2 QN ) ( lockup_2_tree D ) + USE SIGNAL ;
    - lockup_2_tree_q ( lockup_2_tree Q ) ( ring_2_0 SI ) + USE SIGNAL ;
    - ring_2_0_q ( ring_2_0 QN ) ( lockup_2_end D ) + USE SIGNAL ;
    - lockup_2_end_q ( lockup_2_end Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( fabric_3 SI ) + USE SIGNAL ;
    - fabric_3_q ( fabric_3 QN ) ( lockup_3_tree D ) + USE SIGNAL ;
    - lockup_3_tree_q ( lockup_3_tree Q ) ( ring_3_0 SI ) + USE SIGNAL ;
    - ring_3_0_q ( ring_3_0 QN ) ( ring_3_1 SI ) + USE SIGNAL ;
    - ring_3_1_q ( ring_3_1 QN ) ( ring_3_2 SI ) + USE SIGNAL ;
    - ring_3_2_q ( ring_3_2 QN ) ( lockup_3_end D ) + USE SIGNAL ;
    - lockup_3_end_q ( lockup_3_end Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( fabric_4 SI ) + USE SIGNAL ;
    - fabric_4_q ( fabric_4 QN ) ( lockup_4_tree D ) + USE SIGNAL ;
    - lockup_4_tree_q ( lockup_4_tree Q ) ( ring_4_0 SI ) + USE SIGNAL ;
    - ring_4_0_q ( ring_4_0 QN ) ( lockup_4_end D ) + USE SIGNAL ;
    - lockup_4_end_q ( lockup_4_end Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( fabric_5 SI ) + USE SIGNAL ;
    - fabric_5_q ( fabric_5 QN ) ( lockup_5_tree D ) + USE SIGNAL ;
    - lockup_5_tree_q ( lockup_5_tree Q ) ( ring_5_0 SI ) + USE SIGNAL ;
    - ring_5_0_q ( ring_5_0 QN ) ( lockup_5_end D ) + USE SIGNAL ;
    - lockup_5_end_q ( lockup_5_end Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( fabric_6 SI ) + USE SIGNAL ;
    - fabric_6_q ( fabric_6 QN ) ( lockup_6_tree D ) + USE SIGNAL ;
    - lockup_6_tree_q ( lockup_6_tree Q ) ( ring_6_0 SI ) + USE SIGNAL ;
    - ring_6_0_q ( ring_6_0 QN ) ( lockup_6_end D ) + USE SIGNAL ;
    - lockup_6_end_q ( lockup_6_end Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( fabric_7 SI ) + USE SIGNAL ;
    - fabric_7_q ( fabric_7 QN ) ( lockup_7_tree D ) + USE SIGNAL ;
    - lockup_7_tree_q ( lockup_7_tree Q ) ( ring_7_0 SI ) + USE SIGNAL ;
    - ring_7_0_q ( ring_7_0 QN ) ( lockup_7_end D ) + USE SIGNAL ;
    - lockup_7_end_q ( lockup_7_end Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( fabric_8 SI ) + USE SIGNAL ;
    - fabric_8_q ( fabric_8 QN ) ( lockup_8_tree D ) + USE SIGNAL ;
    - lockup_8_tree_q ( lockup_8_tree Q ) ( ring_8_0 SI ) + USE SIGNAL ;
    - ring_8_0_q ( ring_8_0 QN ) ( lockup_8_end D ) + USE SIGNAL ;
    - lockup_8_end_q ( lockup_8_end Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( fabric_9 SI ) + USE SIGNAL ;
    - fabric_9_q ( fabric_9 QN ) ( lockup_9_tree D ) + USE SIGNAL ;
    - lockup_9_tree_q ( lockup_9_tree Q ) ( ring_9_0 SI ) + USE SIGNAL ;
    - ring_9_0_q ( ring_9_0 QN ) ( lockup_9_end D ) + USE SIGNAL ;
    - lockup_9_end_q ( lockup_9_end Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( fabric_10 SI ) + USE SIGNAL ;
    - fabric_10_q ( fabric_10 QN ) ( lockup_10_tree D ) + USE SIGNAL ;
    - lockup_10_tree_q ( lockup_10_tree Q ) ( ring_10_0 SI ) + USE SIGNAL ;
    - ring_10_0_q ( ring_10_0 QN ) ( lockup_10_end D ) + USE SIGNAL ;
    - lockup_10_end_q ( lockup_10_end Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( fabric_11 SI ) + USE SIGNAL ;
    - fabric_11_q ( fabric_11 QN ) ( lockup_11_tree D ) + USE SIGNAL ;
    - lockup_11_tree_q ( lockup_11_tree Q ) ( ring_11_0 SI ) + USE SIGNAL ;
    - ring_11_0_q ( ring_11_0 QN ) ( lockup_11_end D ) + USE SIGNAL ;
    - lockup_11_end_q ( lockup_11_end Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( fabric_12 SI ) + USE SIGNAL ;
    - fabric_12_q ( fabric_12 QN ) ( lockup_12_tree D ) + USE SIGNAL ;
    - lockup_12_tree_q ( lockup_12_tree Q ) ( ring_12_0 SI ) + USE SIGNAL ;
    - ring_12_0_q ( ring_12_0 QN ) ( lockup_12_end D ) + USE SIGNAL ;
    - lockup_12_end_q ( lockup_12_end Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( fabric_13 SI ) + USE SIGNAL ;
    - fabric_13_q ( fabric_13 QN ) ( lockup_13_tree D ) + USE SIGNAL ;
    - lockup_13_tree_q ( lockup_13_tree Q ) ( ring_13_0 SI ) + USE SIGNAL ;
    - ring_13_0_q ( ring_13_0 QN ) ( lockup_13_end D ) + USE SIGNAL ;
    - lockup_13_end_q ( lockup_13_end Q ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( fabric_14 SI ) + USE SIGNAL ;
    - fabric_14_q ( fabric_14 QN ) ( lockup_14_tree D ) + USE SIGNAL ;
    - lockup_14_tree_q ( lockup_14_tree Q ) ( ring_14_0 SI ) + USE SIGNAL ;
    - ring_14_0_q ( ring_14_0 QN ) ( lockup_14_end D ) + USE SIGNAL ;
    - lockup_14_end_q ( lockup_14_end Q ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( fabric_15 SI ) + USE SIGNAL ;
    - fabric_15_q ( fabric_15 QN ) ( lockup_15_tree D ) + USE SIGNAL ;
    - lockup_15_tree_q ( lockup_15_tree Q ) ( ring_15_0 SI ) + USE SIGNAL ;
    - ring_15_0_q ( ring_15_0 QN ) ( lockup_15_end D ) + USE SIGNAL ;
    - lockup_15_end_q ( lockup_15_end Q ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
