VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN samos_bps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 287280 260010 ) ;
ROW ROW_0 asap7sc7p5t 250000 10260 N DO 100 BY 1 STEP 54 0 ;
VIAS 1 ;
- via8_9_case + VIARULE M9_M8 + CUTSIZE 400 400  + LAYERS M8 V8 M9  + CUTSPACING 400 400  + ENCLOSURE 100 100 100 100  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 16 ;
- g_tile\[0\].u_tile bps_tile + FIXED ( 29312 204120 ) N ;
- g_tile\[1\].u_tile bps_tile + FIXED ( 29312 140130 ) N ;
- g_tile\[2\].u_tile bps_tile + FIXED ( 29312 66150 ) N ;
- g_tile\[3\].u_tile bps_tile + FIXED ( 2160 2160 ) FS ;
- g_tile\[4\].u_tile bps_tile + FIXED ( 103248 204120 ) N ;
- g_tile\[5\].u_tile bps_tile + FIXED ( 103248 140130 ) N ;
- g_tile\[6\].u_tile bps_tile + FIXED ( 103248 66150 ) FS ;
- g_tile\[7\].u_tile bps_tile + FIXED ( 66096 2160 ) FS ;
- g_tile\[8\].u_tile bps_tile + FIXED ( 167184 204120 ) N ;
- g_tile\[9\].u_tile bps_tile + FIXED ( 167184 140130 ) N ;
- g_tile\[10\].u_tile bps_tile + FIXED ( 167184 66150 ) FS ;
- g_tile\[11\].u_tile bps_tile + FIXED ( 130032 2160 ) FS ;
- g_tile\[12\].u_tile bps_tile + FIXED ( 231120 204120 ) N ;
- g_tile\[13\].u_tile bps_tile + FIXED ( 231120 140130 ) N ;
- g_tile\[14\].u_tile bps_tile + FIXED ( 231120 66150 ) FS ;
- g_tile\[15\].u_tile bps_tile + FIXED ( 193968 2160 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + FIXED ( 0 130020 ) E ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + FIXED ( 0 122340 ) E ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -96 -12 ) ( 96 12 )
    + FIXED ( 0 137700 ) E ;
- cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -96 ) ( 12 96 )
    + FIXED ( 10020 260010 ) S ;
END PINS
BLOCKAGES 10 ;
- PLACEMENT RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M1 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M2 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M3 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M4 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M5 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M6 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M7 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M8 RECT ( 252280 0 ) ( 287280 35000 ) ;
- LAYER M9 RECT ( 252280 0 ) ( 287280 35000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M9 2000 + SHAPE STRIPE ( 240000 2151 ) ( 240000 257000 )
    NEW M8 2000 + SHAPE STRIPE ( 2160 20000 ) ( 280000 20000 )
    NEW M8 0 + SHAPE STRIPE ( 240000 20000 ) via8_9_case
    NEW M8 0 + SHAPE STRIPE ( 270000 20000 ) via8_9_case ;
END SPECIALNETS
END DESIGN
