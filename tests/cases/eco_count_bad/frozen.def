VERSION 5.8 ;
DESIGN tct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 10000 ) ;
PINS 3 ;
    - in[0] + NET in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 5000 ) N ;
    - in[1] + NET in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 6000 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 90000 5000 ) N ;
END PINS
COMPONENTS 125 ;
    - _0_ NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1_ NAND2x1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - _2_ NAND2x1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - _3_ NAND2x1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - _4_ NAND2x1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - _5_ NAND2x1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - _6_ NAND2x1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - _7_ NAND2x1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - _8_ NAND2x1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - _9_ NAND2x1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - _10_ NAND2x1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - _11_ NAND2x1_ASAP7_75t_L + PLACED ( 5940 0 ) N ;
    - _12_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - _13_ NAND2x1_ASAP7_75t_L + PLACED ( 7020 0 ) N ;
    - _14_ NAND2x1_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - _15_ NAND2x1_ASAP7_75t_L + PLACED ( 8100 0 ) N ;
    - _16_ NAND2x1_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - _17_ NAND2x1_ASAP7_75t_L + PLACED ( 9180 0 ) N ;
    - _18_ NAND2x1_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - _19_ NAND2x1_ASAP7_75t_L + PLACED ( 10260 0 ) N ;
    - _20_ NAND2x1_ASAP7_75t_L + PLACED ( 10800 0 ) N ;
    - _21_ NAND2x1_ASAP7_75t_L + PLACED ( 11340 0 ) N ;
    - _22_ NAND2x1_ASAP7_75t_L + PLACED ( 11880 0 ) N ;
    - _23_ NAND2x1_ASAP7_75t_L + PLACED ( 12420 0 ) N ;
    - _24_ NAND2x1_ASAP7_75t_L + PLACED ( 12960 0 ) N ;
    - _25_ NAND2x1_ASAP7_75t_L + PLACED ( 13500 0 ) N ;
    - _26_ NAND2x1_ASAP7_75t_L + PLACED ( 14040 0 ) N ;
    - _27_ NAND2x1_ASAP7_75t_L + PLACED ( 14580 0 ) N ;
    - _28_ NAND2x1_ASAP7_75t_L + PLACED ( 15120 0 ) N ;
    - _29_ NAND2x1_ASAP7_75t_L + PLACED ( 15660 0 ) N ;
    - _30_ NAND2x1_ASAP7_75t_L + PLACED ( 16200 0 ) N ;
    - _31_ NAND2x1_ASAP7_75t_L + PLACED ( 16740 0 ) N ;
    - _32_ NAND2x1_ASAP7_75t_L + PLACED ( 17280 0 ) N ;
    - _33_ NAND2x1_ASAP7_75t_L + PLACED ( 17820 0 ) N ;
    - _34_ NAND2x1_ASAP7_75t_L + PLACED ( 18360 0 ) N ;
    - _35_ NAND2x1_ASAP7_75t_L + PLACED ( 18900 0 ) N ;
    - _36_ NAND2x1_ASAP7_75t_L + PLACED ( 19440 0 ) N ;
    - _37_ NAND2x1_ASAP7_75t_L + PLACED ( 19980 0 ) N ;
    - _38_ NAND2x1_ASAP7_75t_L + PLACED ( 20520 0 ) N ;
    - _39_ NAND2x1_ASAP7_75t_L + PLACED ( 21060 0 ) N ;
    - _40_ NAND2x1_ASAP7_75t_L + PLACED ( 21600 0 ) N ;
    - _41_ NAND2x1_ASAP7_75t_L + PLACED ( 22140 0 ) N ;
    - _42_ NAND2x1_ASAP7_75t_L + PLACED ( 22680 0 ) N ;
    - _43_ NAND2x1_ASAP7_75t_L + PLACED ( 23220 0 ) N ;
    - _44_ NAND2x1_ASAP7_75t_L + PLACED ( 23760 0 ) N ;
    - _45_ NAND2x1_ASAP7_75t_L + PLACED ( 24300 0 ) N ;
    - _46_ NAND2x1_ASAP7_75t_L + PLACED ( 24840 0 ) N ;
    - _47_ NAND2x1_ASAP7_75t_L + PLACED ( 25380 0 ) N ;
    - _48_ NAND2x1_ASAP7_75t_L + PLACED ( 25920 0 ) N ;
    - _49_ NAND2x1_ASAP7_75t_L + PLACED ( 26460 0 ) N ;
    - _50_ NAND2x1_ASAP7_75t_L + PLACED ( 27000 0 ) N ;
    - _51_ NAND2x1_ASAP7_75t_L + PLACED ( 27540 0 ) N ;
    - _52_ NAND2x1_ASAP7_75t_L + PLACED ( 28080 0 ) N ;
    - _53_ NAND2x1_ASAP7_75t_L + PLACED ( 28620 0 ) N ;
    - _54_ NAND2x1_ASAP7_75t_L + PLACED ( 29160 0 ) N ;
    - _55_ NAND2x1_ASAP7_75t_L + PLACED ( 29700 0 ) N ;
    - _56_ NAND2x1_ASAP7_75t_L + PLACED ( 30240 0 ) N ;
    - _57_ NAND2x1_ASAP7_75t_L + PLACED ( 30780 0 ) N ;
    - _58_ NAND2x1_ASAP7_75t_L + PLACED ( 31320 0 ) N ;
    - _59_ NAND2x1_ASAP7_75t_L + PLACED ( 31860 0 ) N ;
    - _60_ NAND2x1_ASAP7_75t_L + PLACED ( 32400 0 ) N ;
    - _61_ NAND2x1_ASAP7_75t_L + PLACED ( 32940 0 ) N ;
    - _62_ NAND2x1_ASAP7_75t_L + PLACED ( 33480 0 ) N ;
    - _63_ NAND2x1_ASAP7_75t_L + PLACED ( 34020 0 ) N ;
    - _64_ NAND2x1_ASAP7_75t_L + PLACED ( 34560 0 ) N ;
    - _65_ NAND2x1_ASAP7_75t_L + PLACED ( 35100 0 ) N ;
    - _66_ NAND2x1_ASAP7_75t_L + PLACED ( 35640 0 ) N ;
    - _67_ NAND2x1_ASAP7_75t_L + PLACED ( 36180 0 ) N ;
    - _68_ NAND2x1_ASAP7_75t_L + PLACED ( 36720 0 ) N ;
    - _69_ NAND2x1_ASAP7_75t_L + PLACED ( 37260 0 ) N ;
    - _70_ NAND2x1_ASAP7_75t_L + PLACED ( 37800 0 ) N ;
    - _71_ NAND2x1_ASAP7_75t_L + PLACED ( 38340 0 ) N ;
    - _72_ NAND2x1_ASAP7_75t_L + PLACED ( 38880 0 ) N ;
    - _73_ NAND2x1_ASAP7_75t_L + PLACED ( 39420 0 ) N ;
    - _74_ NAND2x1_ASAP7_75t_L + PLACED ( 39960 0 ) N ;
    - _75_ NAND2x1_ASAP7_75t_L + PLACED ( 40500 0 ) N ;
    - _76_ NAND2x1_ASAP7_75t_L + PLACED ( 41040 0 ) N ;
    - _77_ NAND2x1_ASAP7_75t_L + PLACED ( 41580 0 ) N ;
    - _78_ NAND2x1_ASAP7_75t_L + PLACED ( 42120 0 ) N ;
    - _79_ NAND2x1_ASAP7_75t_L + PLACED ( 42660 0 ) N ;
    - _80_ NAND2x1_ASAP7_75t_L + PLACED ( 43200 0 ) N ;
    - _81_ NAND2x1_ASAP7_75t_L + PLACED ( 43740 0 ) N ;
    - _82_ NAND2x1_ASAP7_75t_L + PLACED ( 44280 0 ) N ;
    - _83_ NAND2x1_ASAP7_75t_L + PLACED ( 44820 0 ) N ;
    - _84_ NAND2x1_ASAP7_75t_L + PLACED ( 45360 0 ) N ;
    - _85_ NAND2x1_ASAP7_75t_L + PLACED ( 45900 0 ) N ;
    - _86_ NAND2x1_ASAP7_75t_L + PLACED ( 46440 0 ) N ;
    - _87_ NAND2x1_ASAP7_75t_L + PLACED ( 46980 0 ) N ;
    - _88_ NAND2x1_ASAP7_75t_L + PLACED ( 47520 0 ) N ;
    - _89_ NAND2x1_ASAP7_75t_L + PLACED ( 48060 0 ) N ;
    - _90_ NAND2x1_ASAP7_75t_L + PLACED ( 48600 0 ) N ;
    - _91_ NAND2x1_ASAP7_75t_L + PLACED ( 49140 0 ) N ;
    - _92_ NAND2x1_ASAP7_75t_L + PLACED ( 49680 0 ) N ;
    - _93_ NAND2x1_ASAP7_75t_L + PLACED ( 50220 0 ) N ;
    - _94_ NAND2x1_ASAP7_75t_L + PLACED ( 50760 0 ) N ;
    - _95_ NAND2x1_ASAP7_75t_L + PLACED ( 51300 0 ) N ;
    - _96_ NAND2x1_ASAP7_75t_L + PLACED ( 51840 0 ) N ;
    - _97_ NAND2x1_ASAP7_75t_L + PLACED ( 52380 0 ) N ;
    - _98_ NAND2x1_ASAP7_75t_L + PLACED ( 52920 0 ) N ;
    - _99_ NAND2x1_ASAP7_75t_L + PLACED ( 53460 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 54000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 54540 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + PLACED ( 55080 0 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + PLACED ( 55620 0 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_L + PLACED ( 56160 0 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_L + PLACED ( 56700 0 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_L + PLACED ( 57240 0 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_L + PLACED ( 57780 0 ) N ;
    - FILLER_0_8 FILLER_ASAP7_75t_L + PLACED ( 58320 0 ) N ;
    - FILLER_0_9 FILLER_ASAP7_75t_L + PLACED ( 58860 0 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_L + PLACED ( 59400 0 ) N ;
    - FILLER_0_11 FILLER_ASAP7_75t_L + PLACED ( 59940 0 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_L + PLACED ( 60480 0 ) N ;
    - FILLER_0_13 FILLER_ASAP7_75t_L + PLACED ( 61020 0 ) N ;
    - FILLER_0_14 FILLER_ASAP7_75t_L + PLACED ( 61560 0 ) N ;
    - FILLER_0_15 FILLER_ASAP7_75t_L + PLACED ( 62100 0 ) N ;
    - FILLER_0_16 FILLER_ASAP7_75t_L + PLACED ( 62640 0 ) N ;
    - FILLER_0_17 FILLER_ASAP7_75t_L + PLACED ( 63180 0 ) N ;
    - FILLER_0_18 FILLER_ASAP7_75t_L + PLACED ( 63720 0 ) N ;
    - FILLER_0_19 FILLER_ASAP7_75t_L + PLACED ( 64260 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 64800 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 65340 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 65880 0 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 66420 0 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + PLACED ( 66960 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 0 ) ( 90000 0 )
      NEW M1 36 + SHAPE FOLLOWPIN ( 0 540 ) ( 90000 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 270 ) ( 90000 270 ) ;
END SPECIALNETS
NETS 102 ;
    - in[0] ( PIN in[0] ) ( _0_ A ) + USE SIGNAL
      + ROUTED M1 ( 270 270 ) ( * 540 ) V1_0
      NEW M2 ( 270 540 ) ( 1350 * ) V2_0
      NEW M1 ( 1350 540 ) ( * 270 ) ;
    - in[1] ( PIN in[1] )
      ( _0_ B ) ( _1_ B )
      + USE SIGNAL ;
    - _n0_ ( _0_ Y ) ( _1_ A ) ( _2_ B ) + USE SIGNAL ;
    - _n1_ ( _1_ Y ) ( _2_ A ) ( _3_ B ) + USE SIGNAL
      + ROUTED M1 ( 1890 270 ) ( * 540 ) V1_0
      NEW M2 ( 1890 540 ) ( 2970 * ) V2_0
      NEW M1 ( 2970 540 ) ( * 270 ) ;
    - _n2_ ( _2_ Y )
      ( _3_ A ) ( _4_ B )
      + USE SIGNAL ;
    - _n3_ ( _3_ Y ) ( _4_ A ) ( _5_ B ) + USE SIGNAL ;
    - _n4_ ( _4_ Y ) ( _5_ A ) ( _6_ B ) + USE SIGNAL
      + ROUTED M1 ( 3510 270 ) ( * 540 ) V1_0
      NEW M2 ( 3510 540 ) ( 4590 * ) V2_0
      NEW M1 ( 4590 540 ) ( * 270 ) ;
    - _n5_ ( _5_ Y )
      ( _6_ A ) ( _7_ B )
      + USE SIGNAL ;
    - _n6_ ( _6_ Y ) ( _7_ A ) ( _8_ B ) + USE SIGNAL ;
    - _n7_ ( _7_ Y ) ( _8_ A ) ( _9_ B ) + USE SIGNAL
      + ROUTED M1 ( 5130 270 ) ( * 540 ) V1_0
      NEW M2 ( 5130 540 ) ( 6210 * ) V2_0
      NEW M1 ( 6210 540 ) ( * 270 ) ;
    - _n8_ ( _8_ Y )
      ( _9_ A ) ( _10_ B )
      + USE SIGNAL ;
    - _n9_ ( _9_ Y ) ( _10_ A ) ( _11_ B ) + USE SIGNAL ;
    - _n10_ ( _10_ Y ) ( _11_ A ) ( _12_ B ) + USE SIGNAL
      + ROUTED M1 ( 6750 270 ) ( * 540 ) V1_0
      NEW M2 ( 6750 540 ) ( 7830 * ) V2_0
      NEW M1 ( 7830 540 ) ( * 270 ) ;
    - _n11_ ( _11_ Y )
      ( _12_ A ) ( _13_ B )
      + USE SIGNAL ;
    - _n12_ ( _12_ Y ) ( _13_ A ) ( _14_ B ) + USE SIGNAL ;
    - _n13_ ( _13_ Y ) ( _14_ A ) ( _15_ B ) + USE SIGNAL
      + ROUTED M1 ( 8370 270 ) ( * 540 ) V1_0
      NEW M2 ( 8370 540 ) ( 9450 * ) V2_0
      NEW M1 ( 9450 540 ) ( * 270 ) ;
    - _n14_ ( _14_ Y )
      ( _15_ A ) ( _16_ B )
      + USE SIGNAL ;
    - _n15_ ( _15_ Y ) ( _16_ A ) ( _17_ B ) + USE SIGNAL ;
    - _n16_ ( _16_ Y ) ( _17_ A ) ( _18_ B ) + USE SIGNAL
      + ROUTED M1 ( 9990 270 ) ( * 540 ) V1_0
      NEW M2 ( 9990 540 ) ( 11070 * ) V2_0
      NEW M1 ( 11070 540 ) ( * 270 ) ;
    - _n17_ ( _17_ Y )
      ( _18_ A ) ( _19_ B )
      + USE SIGNAL ;
    - _n18_ ( _18_ Y ) ( _19_ A ) ( _20_ B ) + USE SIGNAL ;
    - _n19_ ( _19_ Y ) ( _20_ A ) ( _21_ B ) + USE SIGNAL
      + ROUTED M1 ( 11610 270 ) ( * 540 ) V1_0
      NEW M2 ( 11610 540 ) ( 12690 * ) V2_0
      NEW M1 ( 12690 540 ) ( * 270 ) ;
    - _n20_ ( _20_ Y )
      ( _21_ A ) ( _22_ B )
      + USE SIGNAL ;
    - _n21_ ( _21_ Y ) ( _22_ A ) ( _23_ B ) + USE SIGNAL ;
    - _n22_ ( _22_ Y ) ( _23_ A ) ( _24_ B ) + USE SIGNAL
      + ROUTED M1 ( 13230 270 ) ( * 540 ) V1_0
      NEW M2 ( 13230 540 ) ( 14310 * ) V2_0
      NEW M1 ( 14310 540 ) ( * 270 ) ;
    - _n23_ ( _23_ Y )
      ( _24_ A ) ( _25_ B )
      + USE SIGNAL ;
    - _n24_ ( _24_ Y ) ( _25_ A ) ( _26_ B ) + USE SIGNAL ;
    - _n25_ ( _25_ Y ) ( _26_ A ) ( _27_ B ) + USE SIGNAL
      + ROUTED M1 ( 14850 270 ) ( * 540 ) V1_0
      NEW M2 ( 14850 540 ) ( 15930 * ) V2_0
      NEW M1 ( 15930 540 ) ( * 270 ) ;
    - _n26_ ( _26_ Y )
      ( _27_ A ) ( _28_ B )
      + USE SIGNAL ;
    - _n27_ ( _27_ Y ) ( _28_ A ) ( _29_ B ) + USE SIGNAL ;
    - _n28_ ( _28_ Y ) ( _29_ A ) ( _30_ B ) + USE SIGNAL
      + ROUTED M1 ( 16470 270 ) ( * 540 ) V1_0
      NEW M2 ( 16470 540 ) ( 17550 * ) V2_0
      NEW M1 ( 17550 540 ) ( * 270 ) ;
    - _n29_ ( _29_ Y )
      ( _30_ A ) ( _31_ B )
      + USE SIGNAL ;
    - _n30_ ( _30_ Y ) ( _31_ A ) ( _32_ B ) + USE SIGNAL ;
    - _n31_ ( _31_ Y ) ( _32_ A ) ( _33_ B ) + USE SIGNAL
      + ROUTED M1 ( 18090 270 ) ( * 540 ) V1_0
      NEW M2 ( 18090 540 ) ( 19170 * ) V2_0
      NEW M1 ( 19170 540 ) ( * 270 ) ;
    - _n32_ ( _32_ Y )
      ( _33_ A ) ( _34_ B )
      + USE SIGNAL ;
    - _n33_ ( _33_ Y ) ( _34_ A ) ( _35_ B ) + USE SIGNAL ;
    - _n34_ ( _34_ Y ) ( _35_ A ) ( _36_ B ) + USE SIGNAL
      + ROUTED M1 ( 19710 270 ) ( * 540 ) V1_0
      NEW M2 ( 19710 540 ) ( 20790 * ) V2_0
      NEW M1 ( 20790 540 ) ( * 270 ) ;
    - _n35_ ( _35_ Y )
      ( _36_ A ) ( _37_ B )
      + USE SIGNAL ;
    - _n36_ ( _36_ Y ) ( _37_ A ) ( _38_ B ) + USE SIGNAL ;
    - _n37_ ( _37_ Y ) ( _38_ A ) ( _39_ B ) + USE SIGNAL
      + ROUTED M1 ( 21330 270 ) ( * 540 ) V1_0
      NEW M2 ( 21330 540 ) ( 22410 * ) V2_0
      NEW M1 ( 22410 540 ) ( * 270 ) ;
    - _n38_ ( _38_ Y )
      ( _39_ A ) ( _40_ B )
      + USE SIGNAL ;
    - _n39_ ( _39_ Y ) ( _40_ A ) ( _41_ B ) + USE SIGNAL ;
    - _n40_ ( _40_ Y ) ( _41_ A ) ( _42_ B ) + USE SIGNAL
      + ROUTED M1 ( 22950 270 ) ( * 540 ) V1_0
      NEW M2 ( 22950 540 ) ( 24030 * ) V2_0
      NEW M1 ( 24030 540 ) ( * 270 ) ;
    - _n41_ ( _41_ Y )
      ( _42_ A ) ( _43_ B )
      + USE SIGNAL ;
    - _n42_ ( _42_ Y ) ( _43_ A ) ( _44_ B ) + USE SIGNAL ;
    - _n43_ ( _43_ Y ) ( _44_ A ) ( _45_ B ) + USE SIGNAL
      + ROUTED M1 ( 24570 270 ) ( * 540 ) V1_0
      NEW M2 ( 24570 540 ) ( 25650 * ) V2_0
      NEW M1 ( 25650 540 ) ( * 270 ) ;
    - _n44_ ( _44_ Y )
      ( _45_ A ) ( _46_ B )
      + USE SIGNAL ;
    - _n45_ ( _45_ Y ) ( _46_ A ) ( _47_ B ) + USE SIGNAL ;
    - _n46_ ( _46_ Y ) ( _47_ A ) ( _48_ B ) + USE SIGNAL
      + ROUTED M1 ( 26190 270 ) ( * 540 ) V1_0
      NEW M2 ( 26190 540 ) ( 27270 * ) V2_0
      NEW M1 ( 27270 540 ) ( * 270 ) ;
    - _n47_ ( _47_ Y )
      ( _48_ A ) ( _49_ B )
      + USE SIGNAL ;
    - _n48_ ( _48_ Y ) ( _49_ A ) ( _50_ B ) + USE SIGNAL ;
    - _n49_ ( _49_ Y ) ( _50_ A ) ( _51_ B ) + USE SIGNAL
      + ROUTED M1 ( 27810 270 ) ( * 540 ) V1_0
      NEW M2 ( 27810 540 ) ( 28890 * ) V2_0
      NEW M1 ( 28890 540 ) ( * 270 ) ;
    - _n50_ ( _50_ Y )
      ( _51_ A ) ( _52_ B )
      + USE SIGNAL ;
    - _n51_ ( _51_ Y ) ( _52_ A ) ( _53_ B ) + USE SIGNAL ;
    - _n52_ ( _52_ Y ) ( _53_ A ) ( _54_ B ) + USE SIGNAL
      + ROUTED M1 ( 29430 270 ) ( * 540 ) V1_0
      NEW M2 ( 29430 540 ) ( 30510 * ) V2_0
      NEW M1 ( 30510 540 ) ( * 270 ) ;
    - _n53_ ( _53_ Y )
      ( _54_ A ) ( _55_ B )
      + USE SIGNAL ;
    - _n54_ ( _54_ Y ) ( _55_ A ) ( _56_ B ) + USE SIGNAL ;
    - _n55_ ( _55_ Y ) ( _56_ A ) ( _57_ B ) + USE SIGNAL
      + ROUTED M1 ( 31050 270 ) ( * 540 ) V1_0
      NEW M2 ( 31050 540 ) ( 32130 * ) V2_0
      NEW M1 ( 32130 540 ) ( * 270 ) ;
    - _n56_ ( _56_ Y )
      ( _57_ A ) ( _58_ B )
      + USE SIGNAL ;
    - _n57_ ( _57_ Y ) ( _58_ A ) ( _59_ B ) + USE SIGNAL ;
    - _n58_ ( _58_ Y ) ( _59_ A ) ( _60_ B ) + USE SIGNAL
      + ROUTED M1 ( 32670 270 ) ( * 540 ) V1_0
      NEW M2 ( 32670 540 ) ( 33750 * ) V2_0
      NEW M1 ( 33750 540 ) ( * 270 ) ;
    - _n59_ ( _59_ Y )
      ( _60_ A ) ( _61_ B )
      + USE SIGNAL ;
    - _n60_ ( _60_ Y ) ( _61_ A ) ( _62_ B ) + USE SIGNAL ;
    - _n61_ ( _61_ Y ) ( _62_ A ) ( _63_ B ) + USE SIGNAL
      + ROUTED M1 ( 34290 270 ) ( * 540 ) V1_0
      NEW M2 ( 34290 540 ) ( 35370 * ) V2_0
      NEW M1 ( 35370 540 ) ( * 270 ) ;
    - _n62_ ( _62_ Y )
      ( _63_ A ) ( _64_ B )
      + USE SIGNAL ;
    - _n63_ ( _63_ Y ) ( _64_ A ) ( _65_ B ) + USE SIGNAL ;
    - _n64_ ( _64_ Y ) ( _65_ A ) ( _66_ B ) + USE SIGNAL
      + ROUTED M1 ( 35910 270 ) ( * 540 ) V1_0
      NEW M2 ( 35910 540 ) ( 36990 * ) V2_0
      NEW M1 ( 36990 540 ) ( * 270 ) ;
    - _n65_ ( _65_ Y )
      ( _66_ A ) ( _67_ B )
      + USE SIGNAL ;
    - _n66_ ( _66_ Y ) ( _67_ A ) ( _68_ B ) + USE SIGNAL ;
    - _n67_ ( _67_ Y ) ( _68_ A ) ( _69_ B ) + USE SIGNAL
      + ROUTED M1 ( 37530 270 ) ( * 540 ) V1_0
      NEW M2 ( 37530 540 ) ( 38610 * ) V2_0
      NEW M1 ( 38610 540 ) ( * 270 ) ;
    - _n68_ ( _68_ Y )
      ( _69_ A ) ( _70_ B )
      + USE SIGNAL ;
    - _n69_ ( _69_ Y ) ( _70_ A ) ( _71_ B ) + USE SIGNAL ;
    - _n70_ ( _70_ Y ) ( _71_ A ) ( _72_ B ) + USE SIGNAL
      + ROUTED M1 ( 39150 270 ) ( * 540 ) V1_0
      NEW M2 ( 39150 540 ) ( 40230 * ) V2_0
      NEW M1 ( 40230 540 ) ( * 270 ) ;
    - _n71_ ( _71_ Y )
      ( _72_ A ) ( _73_ B )
      + USE SIGNAL ;
    - _n72_ ( _72_ Y ) ( _73_ A ) ( _74_ B ) + USE SIGNAL ;
    - _n73_ ( _73_ Y ) ( _74_ A ) ( _75_ B ) + USE SIGNAL
      + ROUTED M1 ( 40770 270 ) ( * 540 ) V1_0
      NEW M2 ( 40770 540 ) ( 41850 * ) V2_0
      NEW M1 ( 41850 540 ) ( * 270 ) ;
    - _n74_ ( _74_ Y )
      ( _75_ A ) ( _76_ B )
      + USE SIGNAL ;
    - _n75_ ( _75_ Y ) ( _76_ A ) ( _77_ B ) + USE SIGNAL ;
    - _n76_ ( _76_ Y ) ( _77_ A ) ( _78_ B ) + USE SIGNAL
      + ROUTED M1 ( 42390 270 ) ( * 540 ) V1_0
      NEW M2 ( 42390 540 ) ( 43470 * ) V2_0
      NEW M1 ( 43470 540 ) ( * 270 ) ;
    - _n77_ ( _77_ Y )
      ( _78_ A ) ( _79_ B )
      + USE SIGNAL ;
    - _n78_ ( _78_ Y ) ( _79_ A ) ( _80_ B ) + USE SIGNAL ;
    - _n79_ ( _79_ Y ) ( _80_ A ) ( _81_ B ) + USE SIGNAL
      + ROUTED M1 ( 44010 270 ) ( * 540 ) V1_0
      NEW M2 ( 44010 540 ) ( 45090 * ) V2_0
      NEW M1 ( 45090 540 ) ( * 270 ) ;
    - _n80_ ( _80_ Y )
      ( _81_ A ) ( _82_ B )
      + USE SIGNAL ;
    - _n81_ ( _81_ Y ) ( _82_ A ) ( _83_ B ) + USE SIGNAL ;
    - _n82_ ( _82_ Y ) ( _83_ A ) ( _84_ B ) + USE SIGNAL
      + ROUTED M1 ( 45630 270 ) ( * 540 ) V1_0
      NEW M2 ( 45630 540 ) ( 46710 * ) V2_0
      NEW M1 ( 46710 540 ) ( * 270 ) ;
    - _n83_ ( _83_ Y )
      ( _84_ A ) ( _85_ B )
      + USE SIGNAL ;
    - _n84_ ( _84_ Y ) ( _85_ A ) ( _86_ B ) + USE SIGNAL ;
    - _n85_ ( _85_ Y ) ( _86_ A ) ( _87_ B ) + USE SIGNAL
      + ROUTED M1 ( 47250 270 ) ( * 540 ) V1_0
      NEW M2 ( 47250 540 ) ( 48330 * ) V2_0
      NEW M1 ( 48330 540 ) ( * 270 ) ;
    - _n86_ ( _86_ Y )
      ( _87_ A ) ( _88_ B )
      + USE SIGNAL ;
    - _n87_ ( _87_ Y ) ( _88_ A ) ( _89_ B ) + USE SIGNAL ;
    - _n88_ ( _88_ Y ) ( _89_ A ) ( _90_ B ) + USE SIGNAL
      + ROUTED M1 ( 48870 270 ) ( * 540 ) V1_0
      NEW M2 ( 48870 540 ) ( 49950 * ) V2_0
      NEW M1 ( 49950 540 ) ( * 270 ) ;
    - _n89_ ( _89_ Y )
      ( _90_ A ) ( _91_ B )
      + USE SIGNAL ;
    - _n90_ ( _90_ Y ) ( _91_ A ) ( _92_ B ) + USE SIGNAL ;
    - _n91_ ( _91_ Y ) ( _92_ A ) ( _93_ B ) + USE SIGNAL
      + ROUTED M1 ( 50490 270 ) ( * 540 ) V1_0
      NEW M2 ( 50490 540 ) ( 51570 * ) V2_0
      NEW M1 ( 51570 540 ) ( * 270 ) ;
    - _n92_ ( _92_ Y )
      ( _93_ A ) ( _94_ B )
      + USE SIGNAL ;
    - _n93_ ( _93_ Y ) ( _94_ A ) ( _95_ B ) + USE SIGNAL ;
    - _n94_ ( _94_ Y ) ( _95_ A ) ( _96_ B ) + USE SIGNAL
      + ROUTED M1 ( 52110 270 ) ( * 540 ) V1_0
      NEW M2 ( 52110 540 ) ( 53190 * ) V2_0
      NEW M1 ( 53190 540 ) ( * 270 ) ;
    - _n95_ ( _95_ Y )
      ( _96_ A ) ( _97_ B )
      + USE SIGNAL ;
    - _n96_ ( _96_ Y ) ( _97_ A ) ( _98_ B ) + USE SIGNAL ;
    - _n97_ ( _97_ Y ) ( _98_ A ) ( _99_ B ) + USE SIGNAL
      + ROUTED M1 ( 53730 270 ) ( * 540 ) V1_0
      NEW M2 ( 53730 540 ) ( 54810 * ) V2_0
      NEW M1 ( 54810 540 ) ( * 270 ) ;
    - _n98_ ( _98_ Y )
      ( _99_ A )
      + USE SIGNAL ;
    - _n99_ ( _99_ Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
