# ======================================================================
# chains.def   chain 0 holds a pclk flop
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hortensia_itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234576 157680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4264 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 2160 155250 FS DO 4264 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_chain.r_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_chain.r_1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 11000 ) N ;
    - u_chain.r_2 SDFHx1_ASAP7_75t_R + PLACED ( 10000 12000 ) N ;
    - u_chain.r_3 SDFHx1_ASAP7_75t_R + PLACED ( 10000 13000 ) N ;
    - u_chain.r_4 SDFHx1_ASAP7_75t_R + PLACED ( 10000 14000 ) N ;
    - u_chain.r_5 SDFHx1_ASAP7_75t_R + PLACED ( 10000 15000 ) N ;
    - u_chain.r_6 SDFHx1_ASAP7_75t_R + PLACED ( 10000 16000 ) N ;
    - u_chain.r_7 SDFHx1_ASAP7_75t_R + PLACED ( 10000 17000 ) N ;
    - u_chain.r_8 SDFHx1_ASAP7_75t_R + PLACED ( 10000 18000 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 78840 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 21000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 61000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 22000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 62000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 23000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 63000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 24000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 64000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 25000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 65000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 26000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 66000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 27000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 67000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 28000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 68000 ) N ;
END PINS
NETS 20 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.r_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain.r_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain.r_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( u_chain.r_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain.r_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_chain.r_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain.r_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( u_chain.r_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain.r_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( u_chain.r_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain.r_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( u_chain.r_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain.r_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( u_chain.r_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain.r_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( u_chain.r_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_chain.r_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( u_chain.r_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_chain.r_1 CLK ) ( u_chain.r_2 CLK ) ( u_chain.r_3 CLK ) ( u_chain.r_4 CLK ) ( u_chain.r_5 CLK ) ( u_chain.r_6 CLK ) ( u_chain.r_7 CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_chain.r_0 CLK ) ( u_chain.r_8 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
