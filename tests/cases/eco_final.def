VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 10000 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 10270 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 10540 N DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 55 ;
    - u_ram fakeregfile_32x46 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30000 10000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 30108 10000 ) N ;
    - g0 NAND2xp33_ASAP7_75t_R + PLACED ( 31000 10000 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 32350 10000 ) N ;
    - g2 BUFx2_ASAP7_75t_R + PLACED ( 33700 10000 ) N ;
    - g3 SDFHx1_ASAP7_75t_R + PLACED ( 35050 10000 ) N ;
    - g4 AND2x2_ASAP7_75t_L + PLACED ( 36400 10000 ) N ;
    - g5 NAND2xp33_ASAP7_75t_R + PLACED ( 37750 10000 ) N ;
    - g6 INVx1_ASAP7_75t_R + PLACED ( 39100 10000 ) N ;
    - g7 BUFx3_ASAP7_75t_R + PLACED ( 40342 10000 ) N ;
    - g8 SDFHx1_ASAP7_75t_R + PLACED ( 41800 10000 ) N ;
    - g9 AND2x2_ASAP7_75t_L + PLACED ( 43150 10000 ) N ;
    - g10 NAND2xp33_ASAP7_75t_R + PLACED ( 44500 10000 ) N ;
    - g11 INVx1_ASAP7_75t_R + PLACED ( 45850 10000 ) N ;
    - g12 BUFx2_ASAP7_75t_R + PLACED ( 47200 10000 ) N ;
    - g13 SDFHx1_ASAP7_75t_R + PLACED ( 48550 10000 ) N ;
    - g14 AND2x2_ASAP7_75t_L + PLACED ( 49900 10000 ) N ;
    - g15 NAND2xp33_ASAP7_75t_R + PLACED ( 51250 10000 ) N ;
    - g16 INVx1_ASAP7_75t_R + PLACED ( 52600 10000 ) N ;
    - g17 BUFx2_ASAP7_75t_R + PLACED ( 53950 10000 ) N ;
    - g18 SDFHx1_ASAP7_75t_R + PLACED ( 55300 10000 ) N ;
    - g19 AND2x2_ASAP7_75t_L + PLACED ( 56650 10000 ) N ;
    - g20 NAND2xp33_ASAP7_75t_R + PLACED ( 58000 10000 ) N ;
    - g21 INVx1_ASAP7_75t_R + PLACED ( 59350 10000 ) N ;
    - g22 BUFx2_ASAP7_75t_R + PLACED ( 60700 10000 ) N ;
    - g23 SDFHx1_ASAP7_75t_R + PLACED ( 62050 10000 ) N ;
    - g24 AND2x2_ASAP7_75t_L + PLACED ( 63400 10000 ) N ;
    - g25 NAND2xp33_ASAP7_75t_R + PLACED ( 31000 10270 ) FS ;
    - g26 INVx1_ASAP7_75t_R + PLACED ( 32350 10270 ) FS ;
    - g27 BUFx2_ASAP7_75t_R + PLACED ( 33700 10270 ) FS ;
    - g28 SDFHx1_ASAP7_75t_R + PLACED ( 35050 10270 ) FS ;
    - g29 AND2x2_ASAP7_75t_L + PLACED ( 36400 10270 ) FS ;
    - g30 NAND2xp33_ASAP7_75t_R + PLACED ( 37750 10270 ) FS ;
    - g31 INVx1_ASAP7_75t_R + PLACED ( 39100 10270 ) FS ;
    - g32 BUFx2_ASAP7_75t_R + PLACED ( 40450 10270 ) FS ;
    - g33 SDFHx1_ASAP7_75t_R + PLACED ( 41800 10270 ) FS ;
    - g34 AND2x2_ASAP7_75t_L + PLACED ( 43150 10270 ) FS ;
    - g35 NAND2xp33_ASAP7_75t_R + PLACED ( 44500 10270 ) FS ;
    - g36 INVx1_ASAP7_75t_R + PLACED ( 45850 10270 ) FS ;
    - g37 BUFx2_ASAP7_75t_R + PLACED ( 47200 10270 ) FS ;
    - g38 SDFHx1_ASAP7_75t_R + PLACED ( 48550 10270 ) FS ;
    - g39 AND2x2_ASAP7_75t_L + PLACED ( 49900 10270 ) FS ;
    - g40 NAND2xp33_ASAP7_75t_R + PLACED ( 51250 10270 ) FS ;
    - g41 INVx1_ASAP7_75t_R + PLACED ( 52600 10270 ) FS ;
    - g42 BUFx2_ASAP7_75t_R + PLACED ( 53950 10270 ) FS ;
    - g43 SDFHx1_ASAP7_75t_R + PLACED ( 55300 10270 ) FS ;
    - g44 AND2x2_ASAP7_75t_L + PLACED ( 56650 10270 ) FS ;
    - g45 NAND2xp33_ASAP7_75t_R + PLACED ( 58000 10270 ) FS ;
    - g46 INVx1_ASAP7_75t_R + PLACED ( 59350 10270 ) FS ;
    - g47 BUFx2_ASAP7_75t_R + PLACED ( 60700 10270 ) FS ;
    - g48 SDFHx1_ASAP7_75t_R + PLACED ( 62050 10270 ) FS ;
    - g49 AND2x2_ASAP7_75t_L + PLACED ( 63400 10270 ) FS ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 64000 10540 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30216 10000 ) N ;
END COMPONENTS
END DESIGN
