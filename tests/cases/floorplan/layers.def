# ======================================================================
# layers.def   a supply strap on M8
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
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 544 + SHAPE STRIPE ( 20000 2160 ) ( 20000 155520 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
