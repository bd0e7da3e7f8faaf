VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 396000 247000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 7250 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 242570 N DO 7250 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_grid.g_group\[0\].g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIRM ( 30000 20000 ) E ;
    - u_grid.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 19600 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
END COMPONENTS
PINS 2 ;
    - rx0_tdata[0] + NET rx0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 100000 247000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2460 2160 ) ( 2460 244730 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
