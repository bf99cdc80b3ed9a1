VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 330000 470000 ) ;
ROW ROW_0 asap7sc7p5t 10000 10000 N DO 5740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10000 459730 FS DO 5740 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_sector_0 htf_sector + FIXED ( 30000 12000 ) N ;
    - u_sector_1 htf_sector + FIXED ( 30000 122000 ) N ;
    - u_sector_2 htf_sector + FIXED ( 30000 232000 ) N ;
    - u_sector_3 htf_sector + FIXED ( 30000 342000 ) N ;
    - u_sector_4 htf_sector + FIXED ( 174000 12000 ) N ;
    - u_sector_5 htf_sector + FIXED ( 174000 122000 ) N ;
    - u_sector_6 htf_sector + FIXED ( 174000 232000 ) N ;
    - u_sector_7 htf_sector + FIXED ( 174000 342000 ) N ;
    - u_scan\/t0 SDFHx1_ASAP7_75t_R + PLACED ( 160000 19990 ) N ;
    - u_scan\/t1 SDFHx1_ASAP7_75t_R + PLACED ( 160000 25390 ) N ;
    - u_scan\/t2 SDFHx1_ASAP7_75t_R + PLACED ( 160000 30790 ) N ;
    - u_scan\/t3 SDFHx1_ASAP7_75t_R + PLACED ( 160000 36190 ) N ;
    - u_scan\/t4 SDFHx1_ASAP7_75t_R + PLACED ( 160000 41590 ) N ;
    - u_scan\/t5 SDFHx1_ASAP7_75t_R + PLACED ( 160000 46990 ) N ;
    - u_scan\/t6 SDFHx1_ASAP7_75t_R + PLACED ( 160000 52390 ) N ;
    - u_scan\/t7 SDFHx1_ASAP7_75t_R + PLACED ( 160000 57790 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 160000 100180 ) N ;
END COMPONENTS
PINS 34 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -500 ) ( 500 500 )
        + FIXED ( 150000 469500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -500 -500 ) ( 500 500 )
        + FIXED ( 160000 469500 ) N ;
    - hit0_valid + NET hit0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 200000 ) N ;
    - hit0_ready + NET hit0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 201000 ) N ;
    - hit0_data[0] + NET hit0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 202000 ) N ;
    - hit1_valid + NET hit1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 203000 ) N ;
    - win_start + NET win_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 204000 ) N ;
    - win_tag[0] + NET win_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 205000 ) N ;
    - trk_valid + NET trk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 240000 ) N ;
    - trk_ready + NET trk_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 241000 ) N ;
    - trk_data[0] + NET trk_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 242000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 243000 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 244000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 245000 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 246000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 247000 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 248000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 380000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 381000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 382000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 383000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 384000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 385000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 386000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 387000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 388000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 390000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 391000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 392000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 393000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 394000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 395000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 396000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 330000 397000 ) N ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( u_sector_0 clk ) ( u_scan\/t0 CLK ) ( u_sector_1 clk ) ( u_scan\/t1 CLK ) ( u_sector_2 clk ) ( u_scan\/t2 CLK ) ( u_sector_3 clk ) ( u_scan\/t3 CLK ) ( u_sector_4 clk ) ( u_scan\/t4 CLK ) ( u_sector_5 clk ) ( u_scan\/t5 CLK ) ( u_sector_6 clk ) ( u_scan\/t6 CLK ) ( u_sector_7 clk ) ( u_scan\/t7 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan\/t0 SI ) + USE SIGNAL ;
    - top_chain_0 ( u_scan\/t0 QN ) ( u_sector_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sector_0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_scan\/t1 SI ) + USE SIGNAL ;
    - top_chain_1 ( u_scan\/t1 QN ) ( u_sector_1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_sector_1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_scan\/t2 SI ) + USE SIGNAL ;
    - top_chain_2 ( u_scan\/t2 QN ) ( u_sector_2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_sector_2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_scan\/t3 SI ) + USE SIGNAL ;
    - top_chain_3 ( u_scan\/t3 QN ) ( u_sector_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_sector_3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_scan\/t4 SI ) + USE SIGNAL ;
    - top_chain_4 ( u_scan\/t4 QN ) ( u_sector_4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_sector_4 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_scan\/t5 SI ) + USE SIGNAL ;
    - top_chain_5 ( u_scan\/t5 QN ) ( u_sector_5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_sector_5 scan_out[0] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_scan\/t6 SI ) + USE SIGNAL ;
    - top_chain_6 ( u_scan\/t6 QN ) ( u_sector_6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_sector_6 scan_out[0] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_scan\/t7 SI ) + USE SIGNAL ;
    - top_chain_7 ( u_scan\/t7 QN ) ( u_sector_7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_sector_7 scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
