VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bps_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- scan_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
- scan_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- scan_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
- scan_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- scan_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
- scan_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1620 ) N ;
- tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
- scan_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1890 ) FS ;
- scan_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1890 ) FS ;
- tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- scan_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 1188 2160 ) N ;
- scan_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 2538 2160 ) N ;
- tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
- scan_flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 1188 2430 ) FS ;
- scan_flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 2538 2430 ) FS ;
- tap_6 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
- scan_flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 1188 2700 ) N ;
- scan_flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 2538 2700 ) N ;
- tap_7 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2970 ) FS ;
- scan_flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 1188 2970 ) FS ;
- scan_flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 2538 2970 ) FS ;
- tap_8 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
- scan_flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 1188 3240 ) N ;
- scan_flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 2538 3240 ) N ;
- tap_9 TAPCELL_ASAP7_75t_L + PLACED ( 1080 3510 ) FS ;
- scan_flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 1188 3510 ) FS ;
- scan_in_buffer BUFx2_ASAP7_75t_L + PLACED ( 2538 3510 ) FS ;
- scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 2808 3510 ) FS ;
- clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 3078 3510 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 480 )
    + FIXED ( 2700 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 480 )
    + FIXED ( 3132 0 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 480 )
    + FIXED ( 3564 0 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 480 )
    + FIXED ( 3996 0 ) N ;
END PINS
NETS 25 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- clock ( clock_buffer Y ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) ( scan_flop_2 CLK ) ( scan_flop_3 CLK ) ( scan_flop_4 CLK ) ( scan_flop_5 CLK ) ( scan_flop_6 CLK ) ( scan_flop_7 CLK ) ( scan_flop_8 CLK ) ( scan_flop_9 CLK ) ( scan_flop_10 CLK ) ( scan_flop_11 CLK ) ( scan_flop_12 CLK ) ( scan_flop_13 CLK ) ( scan_flop_14 CLK ) ( scan_flop_15 CLK ) ( scan_flop_16 CLK ) ( scan_flop_17 CLK ) ( scan_flop_18 CLK ) ;
- scan_en ( PIN scan_en ) ( scan_flop_0 SE ) ( scan_flop_1 SE ) ( scan_flop_2 SE ) ( scan_flop_3 SE ) ( scan_flop_4 SE ) ( scan_flop_5 SE ) ( scan_flop_6 SE ) ( scan_flop_7 SE ) ( scan_flop_8 SE ) ( scan_flop_9 SE ) ( scan_flop_10 SE ) ( scan_flop_11 SE ) ( scan_flop_12 SE ) ( scan_flop_13 SE ) ( scan_flop_14 SE ) ( scan_flop_15 SE ) ( scan_flop_16 SE ) ( scan_flop_17 SE ) ( scan_flop_18 SE ) ;
- scan_in ( PIN scan_in ) ( scan_in_buffer A ) ;
- scan_0 ( scan_in_buffer Y ) ( scan_flop_0 SI ) ;
- scan_1 ( scan_flop_0 QN ) ( scan_flop_1 SI ) ;
- scan_2 ( scan_flop_1 QN ) ( scan_flop_2 SI ) ;
- scan_3 ( scan_flop_2 QN ) ( scan_flop_3 SI ) ;
- scan_4 ( scan_flop_3 QN ) ( scan_flop_4 SI ) ;
- scan_5 ( scan_flop_4 QN ) ( scan_flop_5 SI ) ;
- scan_6 ( scan_flop_5 QN ) ( scan_flop_6 SI ) ;
- scan_7 ( scan_flop_6 QN ) ( scan_flop_7 SI ) ;
- scan_8 ( scan_flop_7 QN ) ( scan_flop_8 SI ) ;
- scan_9 ( scan_flop_8 QN ) ( scan_flop_9 SI ) ;
- scan_10 ( scan_flop_9 QN ) ( scan_flop_10 SI ) ;
- scan_11 ( scan_flop_10 QN ) ( scan_flop_11 SI ) ;
- scan_12 ( scan_flop_11 QN ) ( scan_flop_12 SI ) ;
- scan_13 ( scan_flop_12 QN ) ( scan_flop_13 SI ) ;
- scan_14 ( scan_flop_13 QN ) ( scan_flop_14 SI ) ;
- scan_15 ( scan_flop_14 QN ) ( scan_flop_15 SI ) ;
- scan_16 ( scan_flop_15 QN ) ( scan_flop_16 SI ) ;
- scan_17 ( scan_flop_16 QN ) ( scan_flop_17 SI ) ;
- scan_18 ( scan_flop_17 QN ) ( scan_flop_18 SI ) ;
- scan_19 ( scan_flop_18 QN ) ( scan_out_buffer A ) ;
- scan_out ( scan_out_buffer Y ) ( PIN scan_out ) ;
END NETS
END DESIGN
