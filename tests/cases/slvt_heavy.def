VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
- u_inv3 INVx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
