VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 10000 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 10270 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_hitbuf\[0\].u_ram fakeregfile_32x46 + FIXED ( 0 0 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10000 10000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10108 10000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 12350 10000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 13700 10000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 15050 10000 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 11000 10270 ) FS ;
    - f5 SDFHx1_ASAP7_75t_L + PLACED ( 12350 10270 ) FS ;
    - f6 SDFHx1_ASAP7_75t_R + PLACED ( 13700 10270 ) FS ;
    - u_intake.hold_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 15050 10270 ) FS ;
    - g0 NAND2xp33_ASAP7_75t_SL + PLACED ( 16400 10000 ) N ;
    - g1 NAND2xp33_ASAP7_75t_SL + PLACED ( 16616 10000 ) N ;
    - g2 NAND2xp33_ASAP7_75t_SL + PLACED ( 16832 10000 ) N ;
    - g3 NAND2xp33_ASAP7_75t_SL + PLACED ( 17048 10000 ) N ;
    - g4 NAND2xp33_ASAP7_75t_SL + PLACED ( 17264 10000 ) N ;
    - g5 NAND2xp33_ASAP7_75t_SL + PLACED ( 16400 10270 ) FS ;
    - g6 NAND2xp33_ASAP7_75t_SL + PLACED ( 16616 10270 ) FS ;
    - g7 NAND2xp33_ASAP7_75t_SL + PLACED ( 16832 10270 ) FS ;
    - g8 NAND2xp33_ASAP7_75t_SL + PLACED ( 17048 10270 ) FS ;
    - g9 NAND2xp33_ASAP7_75t_SL + PLACED ( 17264 10270 ) FS ;
    - rebuffer4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 18000 10000 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 18270 10000 ) N ;
    - input6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 18540 10000 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 18000 10270 ) FS ;
    - hold8 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 18270 10270 ) FS ;
    - hold9 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 18486 10270 ) FS ;
END COMPONENTS
END DESIGN
