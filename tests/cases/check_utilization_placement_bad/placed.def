VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxa_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
- flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
- flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
- flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 810 ) FS ;
- flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 810 ) FS ;
- flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 810 ) FS ;
- flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
- flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
- flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
- flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
- flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
- flop_16 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
- flop_17 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
- flop_18 DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
- flop_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 1350 ) FS ;
- flop_20 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 1620 ) N ;
- flop_21 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1620 ) N ;
END COMPONENTS
END DESIGN
