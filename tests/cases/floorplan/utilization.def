# ======================================================================
# utilization.def   the SRAMs alone, 24% of the core
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hortensia_itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 234576 157680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4264 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 2160 155250 FS DO 4264 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_store.g_bank\[0\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 31968 54000 ) FN ;
    - u_store.g_bank\[1\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 31968 97200 ) FN ;
    - u_store.g_bank\[2\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 70848 54000 ) N ;
    - u_store.g_bank\[3\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 70848 97200 ) N ;
    - u_store.g_bank\[4\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 147312 54000 ) FN ;
    - u_store.g_bank\[5\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 147312 97200 ) FN ;
    - u_store.g_bank\[6\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 186192 54000 ) N ;
    - u_store.g_bank\[7\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 186192 97200 ) N ;
    - u_itt.g_sram\[0\].u_sram.u_sram fakeram_256x128 + PLACED ( 89424 54000 ) FN ;
    - u_itt.g_sram\[1\].u_sram.u_sram fakeram_256x128 + PLACED ( 128304 54000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
