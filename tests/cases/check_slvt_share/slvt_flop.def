VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rms_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - data_q SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - logic_gate NAND2xp5_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - other_q SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - logic_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1350 270 ) FS ;
    - logic_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - logic_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1890 270 ) FS ;
    - logic_3 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - logic_4 NAND2xp5_ASAP7_75t_L + PLACED ( 2430 270 ) FS ;
    - logic_5 NAND2xp5_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_tree ( clock_buffer Y ) ( data_q CLK ) ( other_q CLK ) ;
END NETS
END DESIGN
