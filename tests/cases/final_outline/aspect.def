# ======================================================================
# aspect.def     square core at 46% utilization
# ======================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hortensia_itp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139590 139590 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2505 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 2160 137160 N DO 2505 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_store.g_bank\[0\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 6480 12960 ) N ;
    - u_store.g_bank\[1\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 6480 56160 ) N ;
    - u_store.g_bank\[2\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 28080 12960 ) N ;
    - u_store.g_bank\[3\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 28080 56160 ) N ;
    - u_itt.g_sram\[0\].u_sram.u_sram fakeram_256x128 + PLACED ( 49680 12960 ) N ;
    - u_itt.g_sram\[1\].u_sram.u_sram fakeram_256x128 + PLACED ( 71280 12960 ) N ;
    - u_store.g_bank\[4\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 92880 12960 ) N ;
    - u_store.g_bank\[5\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 92880 56160 ) N ;
    - u_store.g_bank\[6\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 114480 12960 ) N ;
    - u_store.g_bank\[7\].u_bank.u_sram.u_sram fakeram_256x64 + PLACED ( 114480 56160 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
