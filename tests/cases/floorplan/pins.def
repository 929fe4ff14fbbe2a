# ======================================================================
# pins.def   fetch_req_valid on the south edge
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hortensia_itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234576 157680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4264 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 2160 155250 FS DO 4264 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 4 ;
    - fetch_req_valid + NET fetch_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 0 ) N ;
    - fetch_req_thread + NET fetch_req_thread + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 121000 157680 ) N ;
    - upd_valid + NET upd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 110000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 78840 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
