VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2970 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2970 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3618 2160 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3618 2430 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 3618 2700 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 3618 2970 ) FS ;
    - gate_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3888 2160 ) N ;
    - gate_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3888 2430 ) FS ;
    - gate_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 3888 2700 ) N ;
    - gate_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 3888 2970 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 4104 2160 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 4104 2430 ) FS ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 4104 2700 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 4104 2970 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
