VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 102000 ) ;
ROW ROW_0 asap7sc7p5t 0 40500 N DO 2296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 40770 FS DO 2296 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 0 N DO 2296 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 101790 N DO 2296 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_bank0\[0\].u_ram fakeregfile_128x64 + FIXED ( 20000 68400 ) FN ;
    - u_bank0\[1\].u_ram fakeregfile_128x64 + FIXED ( 43360 68400 ) N ;
    - u_bank0\[2\].u_ram fakeregfile_128x64 + FIXED ( 70000 68400 ) FN ;
    - u_bank0\[3\].u_ram fakeregfile_128x64 + FIXED ( 93360 68400 ) N ;
    - u_bank1\[0\].u_ram fakeregfile_128x64 + FIXED ( 20000 0 ) FN ;
    - u_bank1\[1\].u_ram fakeregfile_128x64 + FIXED ( 43360 0 ) N ;
    - u_bank1\[2\].u_ram fakeregfile_128x64 + FIXED ( 70000 0 ) FN ;
    - u_bank1\[3\].u_ram fakeregfile_128x64 + FIXED ( 93360 0 ) N ;
    - u_hitbuf\[0\].u_ram fakeregfile_32x46 + FIXED ( 0 34200 ) FN ;
    - u_hitbuf\[1\].u_ram fakeregfile_32x46 + FIXED ( 8000 34200 ) FN ;
    - u_hitbuf\[2\].u_ram fakeregfile_32x46 + FIXED ( 0 51200 ) FN ;
    - u_hitbuf\[3\].u_ram fakeregfile_32x46 + FIXED ( 8000 51200 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30000 40500 ) N ;
    - f0a SDFHx1_ASAP7_75t_R + PLACED ( 54000 40500 ) N ;
    - f0b SDFHx1_ASAP7_75t_R + PLACED ( 56160 40500 ) N ;
    - g0 NAND2xp33_ASAP7_75t_SL + PLACED ( 58320 40500 ) N ;
    - h0 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 59400 40500 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 60000 40500 ) N ;
    - b1 BUFx2_ASAP7_75t_SL + PLACED ( 54000 40770 ) FS ;
    - f1a SDFHx1_ASAP7_75t_R + PLACED ( 56160 40770 ) FS ;
    - u_scan\/f2a SDFHx1_ASAP7_75t_R + PLACED ( 58320 40770 ) FS ;
    - f2b SDFHx1_ASAP7_75t_R + PLACED ( 60480 40770 ) FS ;
    - f3a SDFHx1_ASAP7_75t_R + PLACED ( 62640 40770 ) FS ;
    - i3 INVx1_ASAP7_75t_R + PLACED ( 64800 40770 ) FS ;
    - f3b SDFHx1_ASAP7_75t_R + PLACED ( 65880 40770 ) FS ;
    - l3 DLLx1_ASAP7_75t_R + PLACED ( 68040 40770 ) FS ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -500 ) ( 500 500 )
        + FIXED ( 62000 101500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -500 ) ( 500 500 )
        + FIXED ( 64000 101500 ) N ;
    - hb_valid[0] + NET hb_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 45000 ) N ;
    - hb_phi0[0] + NET hb_phi0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 46000 ) N ;
    - hb_open + NET hb_open + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 50000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 51000 ) N ;
    - sector_id[0] + NET sector_id[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 52000 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 53000 ) N ;
    - cd_valid + NET cd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 54000 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 55000 ) N ;
    - sts_idle + NET sts_idle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 56000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 57000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 58000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 59000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 60000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 61000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 62000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 63000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 64000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 124000 65000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 28360 0 ) ( 43360 2000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 19 ;
    - clk ( PIN clk ) ( f0a CLK ) ( f0b CLK ) ( f1a CLK ) ( u_scan\/f2a CLK ) ( f2b CLK )
      ( f3a CLK ) ( f3b CLK ) ( l3 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( f0a SE ) ( f0b SE ) ( f1a SE ) ( u_scan\/f2a SE ) ( f2b SE )
      ( f3a SE ) ( f3b SE ) + USE SIGNAL ;
    - hb_valid[0] ( PIN hb_valid[0] ) ( g0 B ) + USE SIGNAL ;
    - g0_y ( g0 Y ) ( f0a D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0a SI ) + USE SIGNAL ;
    - chain0_1 ( f0a QN ) ( f0b SI ) ( g0 A ) + USE SIGNAL
      + ROUTED M2 ( 54500 40635 ) ( 56300 * )
      NEW M3 ( 56300 40635 ) ( * 40900 ) ;
    - chain0_2 ( f0b QN ) ( h0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( h0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b1 A ) + USE SIGNAL ;
    - chain1_1 ( b1 Y ) ( f1a SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1a QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_scan\/f2a SI ) + USE SIGNAL ;
    - chain2_1 ( u_scan\/f2a QN ) ( f2b SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( f2b QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3a SI ) + USE SIGNAL ;
    - chain3_1 ( f3a QN ) ( i3 A ) + USE SIGNAL ;
    - chain3_2 ( i3 Y ) ( f3b SI ) + USE SIGNAL ;
    - chain3_3 ( f3b QN ) ( l3 D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( l3 Q ) + USE SIGNAL ;
END NETS
END DESIGN
