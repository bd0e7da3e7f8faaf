VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - third SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8640 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8640 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) ( third CLK ) + USE SIGNAL ;
    - first_qn ( first QN ) ( hold1 A ) + USE SIGNAL ;
    - link1 ( hold1 Y ) ( second SI ) + USE SIGNAL ;
    - second_qn ( second QN ) ( hold2 A ) + USE SIGNAL ;
    - link2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - open ( hold3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
