VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - spare_0_0_inv INVx2_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - spare_0_0_buf BUFx2_ASAP7_75t_L + PLACED ( 1296 540 ) FS ;
    - spare_0_0_nand2 NAND2x2_ASAP7_75t_L + PLACED ( 1566 540 ) FS ;
    - spare_0_0_nor2 NOR2x2_ASAP7_75t_L + PLACED ( 2106 540 ) FS ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2646 540 ) FS ;
    - spare_0_0_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 2808 540 ) FS ;
    - spare_0_0_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 3348 540 ) FS ;
    - spare_0_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 3888 540 ) FS ;
    - spare_1_1_inv INVx2_ASAP7_75t_L + PLACED ( 11880 3240 ) FS ;
    - spare_1_1_buf BUFx2_ASAP7_75t_L + PLACED ( 12096 3240 ) FS ;
    - spare_1_1_nand2 NAND2x2_ASAP7_75t_L + PLACED ( 12366 3240 ) FS ;
    - spare_1_1_nor2 NOR2x2_ASAP7_75t_L + PLACED ( 12906 3240 ) FS ;
    - spare_1_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 13446 3240 ) FS ;
    - spare_1_1_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 13608 3240 ) FS ;
    - spare_1_1_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 14148 3240 ) FS ;
    - spare_1_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 14688 3240 ) FS ;
    - u_logic BUFx2_ASAP7_75t_R + PLACED ( 6480 1620 ) FS ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - spare_0_0_low
      ( spare_0_0_tie L ) ( spare_0_0_inv A ) ( spare_0_0_buf A ) ( spare_0_0_nand2 A )
      ( spare_0_0_nand2 B ) ( spare_0_0_nor2 A ) ( spare_0_0_nor2 B ) ( spare_0_0_aoi22 A1 )
      ( spare_0_0_aoi22 A2 ) ( spare_0_0_aoi22 B1 ) ( spare_0_0_aoi22 B2 ) ( spare_0_0_oai22 A1 )
      ( spare_0_0_oai22 A2 ) ( spare_0_0_oai22 B1 ) ( spare_0_0_oai22 B2 ) ( spare_0_0_flop CLK )
      ( spare_0_0_flop D ) ( spare_0_0_flop SE ) ( spare_0_0_flop SI ) + USE SIGNAL ;
    - spare_1_1_low
      ( spare_1_1_tie L ) ( spare_1_1_inv A ) ( spare_1_1_buf A ) ( spare_1_1_nand2 A )
      ( spare_1_1_nand2 B ) ( spare_1_1_nor2 A ) ( spare_1_1_nor2 B ) ( spare_1_1_aoi22 A1 )
      ( spare_1_1_aoi22 A2 ) ( spare_1_1_aoi22 B1 ) ( spare_1_1_aoi22 B2 ) ( spare_1_1_oai22 A1 )
      ( spare_1_1_oai22 A2 ) ( spare_1_1_oai22 B1 ) ( spare_1_1_oai22 B2 ) ( spare_1_1_flop CLK )
      ( spare_1_1_flop D ) ( spare_1_1_flop SE ) ( spare_1_1_flop SI ) + USE SIGNAL ;
    - in ( PIN in ) + USE SIGNAL ;
    - spare_fix ( spare_1_1_nand2 Y ) ( u_logic A ) + USE SIGNAL ;
    - out ( PIN out ) ( u_logic Y ) + USE SIGNAL ;
END NETS
END DESIGN
