VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 160000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 67 ;
- chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 1000 10000 ) N ;
- chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 1000 20000 ) N ;
- chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 3000 10000 ) N ;
- chain1_b SDFHx1_ASAP7_75t_R + PLACED ( 3000 20000 ) N ;
- chain2_a SDFHx1_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
- chain2_b SDFHx1_ASAP7_75t_R + PLACED ( 5000 20000 ) N ;
- chain3_a SDFHx1_ASAP7_75t_R + PLACED ( 7000 10000 ) N ;
- chain3_b SDFHx1_ASAP7_75t_R + PLACED ( 7000 20000 ) N ;
- chain4_a SDFHx1_ASAP7_75t_R + PLACED ( 9000 10000 ) N ;
- chain4_b SDFHx1_ASAP7_75t_R + PLACED ( 9000 20000 ) N ;
- chain5_a SDFHx1_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
- chain5_b SDFHx1_ASAP7_75t_R + PLACED ( 11000 20000 ) N ;
- chain6_a SDFHx1_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
- chain6_b SDFHx1_ASAP7_75t_R + PLACED ( 13000 20000 ) N ;
- chain7_a SDFHx1_ASAP7_75t_R + PLACED ( 15000 10000 ) N ;
- chain7_b SDFHx1_ASAP7_75t_R + PLACED ( 15000 20000 ) N ;
- chain8_a SDFHx1_ASAP7_75t_R + PLACED ( 17000 10000 ) N ;
- chain8_b SDFHx1_ASAP7_75t_R + PLACED ( 17000 20000 ) N ;
- chain9_a SDFHx1_ASAP7_75t_R + PLACED ( 19000 10000 ) N ;
- chain9_b SDFHx1_ASAP7_75t_R + PLACED ( 19000 20000 ) N ;
- chain10_a SDFHx1_ASAP7_75t_R + PLACED ( 21000 10000 ) N ;
- chain10_b SDFHx1_ASAP7_75t_R + PLACED ( 21000 20000 ) N ;
- chain11_a SDFHx1_ASAP7_75t_R + PLACED ( 23000 10000 ) N ;
- chain11_b SDFHx1_ASAP7_75t_R + PLACED ( 23000 20000 ) N ;
- chain12_a SDFHx1_ASAP7_75t_R + PLACED ( 25000 10000 ) N ;
- chain12_b SDFHx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
- chain13_a SDFHx1_ASAP7_75t_R + PLACED ( 27000 10000 ) N ;
- chain13_b SDFHx1_ASAP7_75t_R + PLACED ( 27000 20000 ) N ;
- chain14_a SDFHx1_ASAP7_75t_R + PLACED ( 29000 10000 ) N ;
- chain14_b SDFHx1_ASAP7_75t_R + PLACED ( 29000 20000 ) N ;
- chain15_a SDFHx1_ASAP7_75t_R + PLACED ( 31000 10000 ) N ;
- chain15_b SDFHx1_ASAP7_75t_R + PLACED ( 31000 20000 ) N ;
- chain16_a SDFHx1_ASAP7_75t_R + PLACED ( 33000 10000 ) N ;
- chain16_b SDFHx1_ASAP7_75t_R + PLACED ( 33000 20000 ) N ;
- chain17_a SDFHx1_ASAP7_75t_R + PLACED ( 35000 10000 ) N ;
- chain17_b SDFHx1_ASAP7_75t_R + PLACED ( 35000 20000 ) N ;
- chain18_a SDFHx1_ASAP7_75t_R + PLACED ( 37000 10000 ) N ;
- chain18_b SDFHx1_ASAP7_75t_R + PLACED ( 37000 20000 ) N ;
- chain19_a SDFHx1_ASAP7_75t_R + PLACED ( 39000 10000 ) N ;
- chain19_b SDFHx1_ASAP7_75t_R + PLACED ( 39000 20000 ) N ;
- chain20_a SDFHx1_ASAP7_75t_R + PLACED ( 41000 10000 ) N ;
- chain20_b SDFHx1_ASAP7_75t_R + PLACED ( 41000 20000 ) N ;
- chain21_a SDFHx1_ASAP7_75t_R + PLACED ( 43000 10000 ) N ;
- chain21_b SDFHx1_ASAP7_75t_R + PLACED ( 43000 20000 ) N ;
- chain22_a SDFHx1_ASAP7_75t_R + PLACED ( 45000 10000 ) N ;
- chain22_b SDFHx1_ASAP7_75t_R + PLACED ( 45000 20000 ) N ;
- chain23_a SDFHx1_ASAP7_75t_R + PLACED ( 47000 10000 ) N ;
- chain23_b SDFHx1_ASAP7_75t_R + PLACED ( 47000 20000 ) N ;
- chain24_a SDFHx1_ASAP7_75t_R + PLACED ( 49000 10000 ) N ;
- chain24_b SDFHx1_ASAP7_75t_R + PLACED ( 49000 20000 ) N ;
- chain25_a SDFHx1_ASAP7_75t_R + PLACED ( 51000 10000 ) N ;
- chain25_b SDFHx1_ASAP7_75t_R + PLACED ( 51000 20000 ) N ;
- chain26_a SDFHx1_ASAP7_75t_R + PLACED ( 53000 10000 ) N ;
- chain26_b SDFHx1_ASAP7_75t_R + PLACED ( 53000 20000 ) N ;
- chain27_a SDFHx1_ASAP7_75t_R + PLACED ( 55000 10000 ) N ;
- chain27_b SDFHx1_ASAP7_75t_R + PLACED ( 55000 20000 ) N ;
- chain28_a SDFHx1_ASAP7_75t_R + PLACED ( 57000 10000 ) N ;
- chain28_b SDFHx1_ASAP7_75t_R + PLACED ( 57000 20000 ) N ;
- chain29_a SDFHx1_ASAP7_75t_R + PLACED ( 59000 10000 ) N ;
- chain29_b SDFHx1_ASAP7_75t_R + PLACED ( 59000 20000 ) N ;
- chain30_a SDFHx1_ASAP7_75t_R + PLACED ( 61000 10000 ) N ;
- chain30_b SDFHx1_ASAP7_75t_R + PLACED ( 61000 20000 ) N ;
- chain31_a SDFHx1_ASAP7_75t_R + PLACED ( 63000 10000 ) N ;
- chain31_b SDFHx1_ASAP7_75t_R + PLACED ( 63000 20000 ) N ;
- scan_en_gate AND2x6_ASAP7_75t_R + PLACED ( 2500 2160 ) N ;
- scan_en_buffer BUFx4_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
- u_grid.u_gate ICGx1_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
END COMPONENTS
PINS 66 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 1000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 2000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 3000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 4000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 5000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 6000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 7000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 8000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 9000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 10000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 11000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 12000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 13000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 14000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 15000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 16000 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 17000 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 18000 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 19000 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 20000 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 21000 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 22000 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 23000 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 24000 0 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 25000 0 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 26000 0 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 27000 0 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 28000 0 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 29000 0 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 30000 0 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 31000 0 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 32000 0 ) N ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 33000 0 ) N ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 34000 0 ) N ;
- scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 35000 0 ) N ;
- scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 36000 0 ) N ;
- scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 37000 0 ) N ;
- scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 38000 0 ) N ;
- scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 39000 0 ) N ;
- scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 40000 0 ) N ;
- scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 41000 0 ) N ;
- scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 42000 0 ) N ;
- scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 43000 0 ) N ;
- scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 44000 0 ) N ;
- scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 45000 0 ) N ;
- scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 46000 0 ) N ;
- scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 47000 0 ) N ;
- scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 48000 0 ) N ;
- scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 49000 0 ) N ;
- scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 50000 0 ) N ;
- scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 51000 0 ) N ;
- scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 52000 0 ) N ;
- scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 53000 0 ) N ;
- scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 54000 0 ) N ;
- scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 55000 0 ) N ;
- scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 56000 0 ) N ;
- scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 57000 0 ) N ;
- scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 58000 0 ) N ;
- scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 59000 0 ) N ;
- scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 60000 0 ) N ;
- scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 61000 0 ) N ;
- scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 62000 0 ) N ;
- scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 63000 0 ) N ;
- scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 64000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 500 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 1500 0 ) N ;
END PINS
NETS 100 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) ;
- chain0_mid ( chain0_a QN ) ( chain0_b SI ) ;
- scan_out[0] ( chain0_b QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) ;
- chain1_mid ( chain1_a QN ) ( chain1_b SI ) ;
- scan_out[1] ( chain1_b QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2_a SI ) ;
- chain2_mid ( chain2_a QN ) ( chain2_b SI ) ;
- scan_out[2] ( chain2_b QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3_a SI ) ;
- chain3_mid ( chain3_a QN ) ( chain3_b SI ) ;
- scan_out[3] ( chain3_b QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4_a SI ) ;
- chain4_mid ( chain4_a QN ) ( chain4_b SI ) ;
- scan_out[4] ( chain4_b QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5_a SI ) ;
- chain5_mid ( chain5_a QN ) ( chain5_b SI ) ;
- scan_out[5] ( chain5_b QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( chain6_a SI ) ;
- chain6_mid ( chain6_a QN ) ( chain6_b SI ) ;
- scan_out[6] ( chain6_b QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( chain7_a SI ) ;
- chain7_mid ( chain7_a QN ) ( chain7_b SI ) ;
- scan_out[7] ( chain7_b QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( chain8_a SI ) ;
- chain8_mid ( chain8_a QN ) ( chain8_b SI ) ;
- scan_out[8] ( chain8_b QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( chain9_a SI ) ;
- chain9_mid ( chain9_a QN ) ( chain9_b SI ) ;
- scan_out[9] ( chain9_b QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( chain10_a SI ) ;
- chain10_mid ( chain10_a QN ) ( chain10_b SI ) ;
- scan_out[10] ( chain10_b QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( chain11_a SI ) ;
- chain11_mid ( chain11_a QN ) ( chain11_b SI ) ;
- scan_out[11] ( chain11_b QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( chain12_a SI ) ;
- chain12_mid ( chain12_a QN ) ( chain12_b SI ) ;
- scan_out[12] ( chain12_b QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( chain13_a SI ) ;
- chain13_mid ( chain13_a QN ) ( chain13_b SI ) ;
- scan_out[13] ( chain13_b QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( chain14_a SI ) ;
- chain14_mid ( chain14_a QN ) ( chain14_b SI ) ;
- scan_out[14] ( chain14_b QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( chain15_a SI ) ;
- chain15_mid ( chain15_a QN ) ( chain15_b SI ) ;
- scan_out[15] ( chain15_b QN ) ( PIN scan_out[15] ) ;
- scan_in[16] ( PIN scan_in[16] ) ( chain16_a SI ) ;
- chain16_mid ( chain16_a QN ) ( chain16_b SI ) ;
- scan_out[16] ( chain16_b QN ) ( PIN scan_out[16] ) ;
- scan_in[17] ( PIN scan_in[17] ) ( chain17_a SI ) ;
- chain17_mid ( chain17_a QN ) ( chain17_b SI ) ;
- scan_out[17] ( chain17_b QN ) ( PIN scan_out[17] ) ;
- scan_in[18] ( PIN scan_in[18] ) ( chain18_a SI ) ;
- chain18_mid ( chain18_a QN ) ( chain18_b SI ) ;
- scan_out[18] ( chain18_b QN ) ( PIN scan_out[18] ) ;
- scan_in[19] ( PIN scan_in[19] ) ( chain19_a SI ) ;
- chain19_mid ( chain19_a QN ) ( chain19_b SI ) ;
- scan_out[19] ( chain19_b QN ) ( PIN scan_out[19] ) ;
- scan_in[20] ( PIN scan_in[20] ) ( chain20_a SI ) ;
- chain20_mid ( chain20_a QN ) ( chain20_b SI ) ;
- scan_out[20] ( chain20_b QN ) ( PIN scan_out[20] ) ;
- scan_in[21] ( PIN scan_in[21] ) ( chain21_a SI ) ;
- chain21_mid ( chain21_a QN ) ( chain21_b SI ) ;
- scan_out[21] ( chain21_b QN ) ( PIN scan_out[21] ) ;
- scan_in[22] ( PIN scan_in[22] ) ( chain22_a SI ) ;
- chain22_mid ( chain22_a QN ) ( chain22_b SI ) ;
- scan_out[22] ( chain22_b QN ) ( PIN scan_out[22] ) ;
- scan_in[23] ( PIN scan_in[23] ) ( chain23_a SI ) ;
- chain23_mid ( chain23_a QN ) ( chain23_b SI ) ;
- scan_out[23] ( chain23_b QN ) ( PIN scan_out[23] ) ;
- scan_in[24] ( PIN scan_in[24] ) ( chain24_a SI ) ;
- chain24_mid ( chain24_a QN ) ( chain24_b SI ) ;
- scan_out[24] ( chain24_b QN ) ( PIN scan_out[24] ) ;
- scan_in[25] ( PIN scan_in[25] ) ( chain25_a SI ) ;
- chain25_mid ( chain25_a QN ) ( chain25_b SI ) ;
- scan_out[25] ( chain25_b QN ) ( PIN scan_out[25] ) ;
- scan_in[26] ( PIN scan_in[26] ) ( chain26_a SI ) ;
- chain26_mid ( chain26_a QN ) ( chain26_b SI ) ;
- scan_out[26] ( chain26_b QN ) ( PIN scan_out[26] ) ;
- scan_in[27] ( PIN scan_in[27] ) ( chain27_a SI ) ;
- chain27_mid ( chain27_a QN ) ( chain27_b SI ) ;
- scan_out[27] ( chain27_b QN ) ( PIN scan_out[27] ) ;
- scan_in[28] ( PIN scan_in[28] ) ( chain28_a SI ) ;
- chain28_mid ( chain28_a QN ) ( chain28_b SI ) ;
- scan_out[28] ( chain28_b QN ) ( PIN scan_out[28] ) ;
- scan_in[29] ( PIN scan_in[29] ) ( chain29_a SI ) ;
- chain29_mid ( chain29_a QN ) ( chain29_b SI ) ;
- scan_out[29] ( chain29_b QN ) ( PIN scan_out[29] ) ;
- scan_in[30] ( PIN scan_in[30] ) ( chain30_a SI ) ;
- chain30_mid ( chain30_a QN ) ( chain30_b SI ) ;
- scan_out[30] ( chain30_b QN ) ( PIN scan_out[30] ) ;
- scan_in[31] ( PIN scan_in[31] ) ( chain31_a SI ) ;
- chain31_mid ( chain31_a QN ) ( chain31_b SI ) ;
- scan_out[31] ( chain31_b QN ) ( PIN scan_out[31] ) ;
- scan_en ( PIN scan_en ) ( scan_en_gate A ) ( chain7_a SE ) ( chain7_b SE ) ;
- test_mode ( PIN test_mode ) ( scan_en_gate B ) ;
- scan_en_qualified ( scan_en_gate Y ) ( scan_en_buffer A ) ( u_grid.u_gate SE ) ( chain0_a SE ) ( chain0_b SE ) ( chain1_a SE ) ( chain1_b SE ) ( chain2_a SE ) ( chain2_b SE ) ( chain3_a SE ) ( chain3_b SE ) ( chain4_a SE ) ( chain4_b SE ) ( chain5_a SE ) ( chain5_b SE ) ( chain6_a SE ) ( chain6_b SE ) ( chain8_a SE ) ( chain8_b SE ) ( chain9_a SE ) ( chain9_b SE ) ( chain10_a SE ) ( chain10_b SE ) ( chain11_a SE ) ( chain11_b SE ) ( chain12_a SE ) ( chain12_b SE ) ( chain13_a SE ) ( chain13_b SE ) ( chain14_a SE ) ( chain14_b SE ) ( chain15_a SE ) ( chain15_b SE ) ( chain16_a SE ) ;
- scan_en_buffered ( scan_en_buffer Y ) ( chain16_b SE ) ( chain17_a SE ) ( chain17_b SE ) ( chain18_a SE ) ( chain18_b SE ) ( chain19_a SE ) ( chain19_b SE ) ( chain20_a SE ) ( chain20_b SE ) ( chain21_a SE ) ( chain21_b SE ) ( chain22_a SE ) ( chain22_b SE ) ( chain23_a SE ) ( chain23_b SE ) ( chain24_a SE ) ( chain24_b SE ) ( chain25_a SE ) ( chain25_b SE ) ( chain26_a SE ) ( chain26_b SE ) ( chain27_a SE ) ( chain27_b SE ) ( chain28_a SE ) ( chain28_b SE ) ( chain29_a SE ) ( chain29_b SE ) ( chain30_a SE ) ( chain30_b SE ) ( chain31_a SE ) ( chain31_b SE ) ;
END NETS
END DESIGN
