VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rms_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_regfile/entry\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_regfile/entry\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 1350 0 ) N ;
    - u_regfile/select NAND2xp5_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u_lane/weight_operand SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 5292 270 ) FS ;
END COMPONENTS
END DESIGN
