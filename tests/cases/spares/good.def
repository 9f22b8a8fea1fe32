# made by tests/cases/spares/make_good.tcl: flow/spares.tcl and flow/scan_stitch.tcl on a small floorplan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 3240 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 3510 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 3780 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 4050 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 4320 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 4590 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 4860 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 5130 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 5400 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 5670 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 5940 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 6210 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 6480 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 6750 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 7020 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 7290 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 7560 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 7830 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 8100 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 8370 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 8640 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 8910 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 9450 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 9720 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 9990 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 10260 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 10530 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 10800 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 11070 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 11340 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 11610 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 11880 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 12150 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 12420 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 12690 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 12960 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 13230 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 13500 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 13770 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 14040 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 14310 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 14580 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 14850 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 15120 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 15390 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 15660 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 15930 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 16200 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 16470 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 16740 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 17010 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 17280 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 17550 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 17820 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 18090 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 18360 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 18630 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 18900 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 19170 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 19440 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 19710 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 19980 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 20250 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 20520 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 20790 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 21060 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 21330 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 21600 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 21870 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 22140 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 22410 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 22680 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 22950 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 23220 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 23490 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 23760 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 24030 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 24300 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 24570 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 24840 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 25110 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 25380 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 25650 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 25920 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 26190 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 26460 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 26730 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 27000 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 27270 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 27540 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 27810 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 28080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 28350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 28620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 28890 FS DO 700 BY 1 STEP 54 0 ;
TRACKS X 116 DO 499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 377 STEP 80 LAYER Pad ;
TRACKS X 116 DO 499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 377 STEP 80 LAYER M9 ;
TRACKS X 116 DO 499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 377 STEP 80 LAYER M8 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 473 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 473 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 630 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 630 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 840 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 112 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 112 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 112 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 112 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 112 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 112 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 111 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 840 STEP 36 LAYER M1 ;
COMPONENTS 70 ;
    - between INVx2_ASAP7_75t_R + PLACED ( 19764 15120 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 19980 15120 ) N ;
    - out BUFx2_ASAP7_75t_R + PLACED ( 19980 15390 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 31752 8370 ) FS ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 19980 14850 ) FS ;
    - spare_r0_c1_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 19710 8910 ) FS ;
    - spare_r0_c1_buf0 BUFx4_ASAP7_75t_R + FIXED ( 19818 9180 ) N ;
    - spare_r0_c1_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 19332 8640 ) N ;
    - spare_r0_c1_inv0 INVx2_ASAP7_75t_R + FIXED ( 19116 8640 ) N ;
    - spare_r0_c1_inv1 INVx2_ASAP7_75t_R + FIXED ( 19872 7830 ) FS ;
    - spare_r0_c1_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 19386 8370 ) FS ;
    - spare_r0_c1_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 19386 8910 ) FS ;
    - spare_r0_c1_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 20250 8910 ) FS ;
    - spare_r0_c1_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 20304 8370 ) FS ;
    - spare_r0_c1_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 19710 8100 ) N ;
    - spare_r0_c1_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 20682 8640 ) N ;
    - spare_r0_c1_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 19656 9180 ) N ;
    - spare_r0_c1_xor0 XOR2x2_ASAP7_75t_R + FIXED ( 19710 8370 ) FS ;
    - spare_r0_c2_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 32346 8910 ) FS ;
    - spare_r0_c2_buf0 BUFx4_ASAP7_75t_R + FIXED ( 32454 9180 ) N ;
    - spare_r0_c2_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 31968 8640 ) N ;
    - spare_r0_c2_inv0 INVx2_ASAP7_75t_R + FIXED ( 31752 8640 ) N ;
    - spare_r0_c2_inv1 INVx2_ASAP7_75t_R + FIXED ( 32508 7830 ) FS ;
    - spare_r0_c2_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 32022 8370 ) FS ;
    - spare_r0_c2_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 32022 8910 ) FS ;
    - spare_r0_c2_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 32886 8910 ) FS ;
    - spare_r0_c2_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 32940 8370 ) FS ;
    - spare_r0_c2_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 32346 8100 ) N ;
    - spare_r0_c2_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 33318 8640 ) N ;
    - spare_r0_c2_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 32292 9180 ) N ;
    - spare_r0_c2_xor0 XOR2x2_ASAP7_75t_R + FIXED ( 32346 8370 ) FS ;
    - spare_r1_c0_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 7128 22410 ) FS ;
    - spare_r1_c0_buf0 BUFx4_ASAP7_75t_R + FIXED ( 7236 22680 ) N ;
    - spare_r1_c0_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 6750 22140 ) N ;
    - spare_r1_c0_inv0 INVx2_ASAP7_75t_R + FIXED ( 6534 22140 ) N ;
    - spare_r1_c0_inv1 INVx2_ASAP7_75t_R + FIXED ( 7290 21330 ) FS ;
    - spare_r1_c0_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 6804 21870 ) FS ;
    - spare_r1_c0_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 6804 22410 ) FS ;
    - spare_r1_c0_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 7668 22410 ) FS ;
    - spare_r1_c0_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 7722 21870 ) FS ;
    - spare_r1_c0_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 7128 21600 ) N ;
    - spare_r1_c0_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 8100 22140 ) N ;
    - spare_r1_c0_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 7074 22680 ) N ;
    - spare_r1_c0_xor0 XOR2x2_ASAP7_75t_R + FIXED ( 7128 21870 ) FS ;
    - spare_r1_c1_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 19710 22410 ) FS ;
    - spare_r1_c1_buf0 BUFx4_ASAP7_75t_R + FIXED ( 19818 22680 ) N ;
    - spare_r1_c1_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 19332 22140 ) N ;
    - spare_r1_c1_inv0 INVx2_ASAP7_75t_R + FIXED ( 19116 22140 ) N ;
    - spare_r1_c1_inv1 INVx2_ASAP7_75t_R + FIXED ( 19872 21330 ) FS ;
    - spare_r1_c1_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 19386 21870 ) FS ;
    - spare_r1_c1_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 19386 22410 ) FS ;
    - spare_r1_c1_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 20250 22410 ) FS ;
    - spare_r1_c1_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 20304 21870 ) FS ;
    - spare_r1_c1_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 19710 21600 ) N ;
    - spare_r1_c1_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 20682 22140 ) N ;
    - spare_r1_c1_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 19656 22680 ) N ;
    - spare_r1_c1_xor0 XOR2x2_ASAP7_75t_R + FIXED ( 19710 21870 ) FS ;
    - spare_r1_c2_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 32346 22410 ) FS ;
    - spare_r1_c2_buf0 BUFx4_ASAP7_75t_R + FIXED ( 32454 22680 ) N ;
    - spare_r1_c2_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 31968 22140 ) N ;
    - spare_r1_c2_inv0 INVx2_ASAP7_75t_R + FIXED ( 31752 22140 ) N ;
    - spare_r1_c2_inv1 INVx2_ASAP7_75t_R + FIXED ( 32508 21330 ) FS ;
    - spare_r1_c2_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 32022 21870 ) FS ;
    - spare_r1_c2_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 32022 22410 ) FS ;
    - spare_r1_c2_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 32886 22410 ) FS ;
    - spare_r1_c2_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 32940 21870 ) FS ;
    - spare_r1_c2_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 32346 21600 ) N ;
    - spare_r1_c2_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 33318 22140 ) N ;
    - spare_r1_c2_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 32292 22680 ) N ;
    - spare_r1_c2_xor0 XOR2x2_ASAP7_75t_R + FIXED ( 32346 21870 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19116 30198 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19788 30198 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20748 30198 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19692 30198 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19980 30198 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1080 2160 ) ( 16000 16000 ) ;
END BLOCKAGES
NETS 24 ;
    - clk ( PIN clk ) ( second CLK ) ( first CLK ) ( spare_r0_c1_flop0 CLK ) ( spare_r0_c2_flop0 CLK ) ( spare_r1_c0_flop0 CLK ) ( spare_r1_c1_flop0 CLK )
      ( spare_r1_c2_flop0 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( first D ) + USE SIGNAL ;
    - first_q ( first QN ) ( between A ) ( second SI ) + USE SIGNAL ;
    - middle ( second D ) ( between Y ) + USE SIGNAL ;
    - q ( PIN q ) ( out Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( second SE ) ( first SE ) ( spare_r0_c1_flop0 SE ) ( spare_r0_c2_flop0 SE ) ( spare_r1_c0_flop0 SE ) ( spare_r1_c1_flop0 SE )
      ( spare_r1_c2_flop0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_r1_c0_flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - second_q ( second QN ) ( out A ) ( spare_r1_c2_flop0 SI ) + USE SIGNAL ;
    - spare_r0_c1_flop0_scan_q ( spare_r0_c1_flop0 QN ) ( first SI ) + USE SIGNAL ;
    - spare_r0_c1_tiehi ( spare_r0_c1_tiehi0 H ) ( spare_r0_c1_nand0 A ) ( spare_r0_c1_nand0 B ) ( spare_r0_c1_nand1 A ) ( spare_r0_c1_nand1 B ) ( spare_r0_c1_oai0 A1 ) ( spare_r0_c1_oai0 A2 )
      ( spare_r0_c1_oai0 B1 ) ( spare_r0_c1_oai0 B2 ) + USE SIGNAL ;
    - spare_r0_c1_tielo ( spare_r0_c1_tielo0 L ) ( spare_r0_c1_inv0 A ) ( spare_r0_c1_inv1 A ) ( spare_r0_c1_buf0 A ) ( spare_r0_c1_nor0 A ) ( spare_r0_c1_nor0 B ) ( spare_r0_c1_nor1 A )
      ( spare_r0_c1_nor1 B ) ( spare_r0_c1_aoi0 A1 ) ( spare_r0_c1_aoi0 A2 ) ( spare_r0_c1_aoi0 B1 ) ( spare_r0_c1_aoi0 B2 ) ( spare_r0_c1_xor0 A ) ( spare_r0_c1_xor0 B ) ( spare_r0_c1_flop0 D ) + USE SIGNAL ;
    - spare_r0_c2_flop0_scan_q ( spare_r0_c2_flop0 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - spare_r0_c2_tiehi ( spare_r0_c2_tiehi0 H ) ( spare_r0_c2_nand0 A ) ( spare_r0_c2_nand0 B ) ( spare_r0_c2_nand1 A ) ( spare_r0_c2_nand1 B ) ( spare_r0_c2_oai0 A1 ) ( spare_r0_c2_oai0 A2 )
      ( spare_r0_c2_oai0 B1 ) ( spare_r0_c2_oai0 B2 ) + USE SIGNAL ;
    - spare_r0_c2_tielo ( spare_r0_c2_tielo0 L ) ( spare_r0_c2_inv0 A ) ( spare_r0_c2_inv1 A ) ( spare_r0_c2_buf0 A ) ( spare_r0_c2_nor0 A ) ( spare_r0_c2_nor0 B ) ( spare_r0_c2_nor1 A )
      ( spare_r0_c2_nor1 B ) ( spare_r0_c2_aoi0 A1 ) ( spare_r0_c2_aoi0 A2 ) ( spare_r0_c2_aoi0 B1 ) ( spare_r0_c2_aoi0 B2 ) ( spare_r0_c2_xor0 A ) ( spare_r0_c2_xor0 B ) ( spare_r0_c2_flop0 D ) + USE SIGNAL ;
    - spare_r1_c0_flop0_scan_q ( spare_r1_c0_flop0 QN ) ( spare_r1_c1_flop0 SI ) + USE SIGNAL ;
    - spare_r1_c0_tiehi ( spare_r1_c0_tiehi0 H ) ( spare_r1_c0_nand0 A ) ( spare_r1_c0_nand0 B ) ( spare_r1_c0_nand1 A ) ( spare_r1_c0_nand1 B ) ( spare_r1_c0_oai0 A1 ) ( spare_r1_c0_oai0 A2 )
      ( spare_r1_c0_oai0 B1 ) ( spare_r1_c0_oai0 B2 ) + USE SIGNAL ;
    - spare_r1_c0_tielo ( spare_r1_c0_tielo0 L ) ( spare_r1_c0_inv0 A ) ( spare_r1_c0_inv1 A ) ( spare_r1_c0_buf0 A ) ( spare_r1_c0_nor0 A ) ( spare_r1_c0_nor0 B ) ( spare_r1_c0_nor1 A )
      ( spare_r1_c0_nor1 B ) ( spare_r1_c0_aoi0 A1 ) ( spare_r1_c0_aoi0 A2 ) ( spare_r1_c0_aoi0 B1 ) ( spare_r1_c0_aoi0 B2 ) ( spare_r1_c0_xor0 A ) ( spare_r1_c0_xor0 B ) ( spare_r1_c0_flop0 D ) + USE SIGNAL ;
    - spare_r1_c1_flop0_scan_q ( spare_r1_c1_flop0 QN ) ( spare_r0_c1_flop0 SI ) + USE SIGNAL ;
    - spare_r1_c1_tiehi ( spare_r1_c1_tiehi0 H ) ( spare_r1_c1_nand0 A ) ( spare_r1_c1_nand0 B ) ( spare_r1_c1_nand1 A ) ( spare_r1_c1_nand1 B ) ( spare_r1_c1_oai0 A1 ) ( spare_r1_c1_oai0 A2 )
      ( spare_r1_c1_oai0 B1 ) ( spare_r1_c1_oai0 B2 ) + USE SIGNAL ;
    - spare_r1_c1_tielo ( spare_r1_c1_tielo0 L ) ( spare_r1_c1_inv0 A ) ( spare_r1_c1_inv1 A ) ( spare_r1_c1_buf0 A ) ( spare_r1_c1_nor0 A ) ( spare_r1_c1_nor0 B ) ( spare_r1_c1_nor1 A )
      ( spare_r1_c1_nor1 B ) ( spare_r1_c1_aoi0 A1 ) ( spare_r1_c1_aoi0 A2 ) ( spare_r1_c1_aoi0 B1 ) ( spare_r1_c1_aoi0 B2 ) ( spare_r1_c1_xor0 A ) ( spare_r1_c1_xor0 B ) ( spare_r1_c1_flop0 D ) + USE SIGNAL ;
    - spare_r1_c2_flop0_scan_q ( spare_r1_c2_flop0 QN ) ( spare_r0_c2_flop0 SI ) + USE SIGNAL ;
    - spare_r1_c2_tiehi ( spare_r1_c2_tiehi0 H ) ( spare_r1_c2_nand0 A ) ( spare_r1_c2_nand0 B ) ( spare_r1_c2_nand1 A ) ( spare_r1_c2_nand1 B ) ( spare_r1_c2_oai0 A1 ) ( spare_r1_c2_oai0 A2 )
      ( spare_r1_c2_oai0 B1 ) ( spare_r1_c2_oai0 B2 ) + USE SIGNAL ;
    - spare_r1_c2_tielo ( spare_r1_c2_tielo0 L ) ( spare_r1_c2_inv0 A ) ( spare_r1_c2_inv1 A ) ( spare_r1_c2_buf0 A ) ( spare_r1_c2_nor0 A ) ( spare_r1_c2_nor0 B ) ( spare_r1_c2_nor1 A )
      ( spare_r1_c2_nor1 B ) ( spare_r1_c2_aoi0 A1 ) ( spare_r1_c2_aoi0 A2 ) ( spare_r1_c2_aoi0 B1 ) ( spare_r1_c2_aoi0 B2 ) ( spare_r1_c2_xor0 A ) ( spare_r1_c2_xor0 B ) ( spare_r1_c2_flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
