# =============================================================================
# layout_slvt_banks.def  Mostly SLVT cells and a missing depth bank
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wakatipu_tlr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 252936 189810 ) ;
COMPONENTS 15 ;
    - u_depth_table.g_bank\[0\].u_fakeram fakeram_256x128 + PLACED ( 10000 100000 ) N ;
    - u_depth_table.g_bank\[1\].u_fakeram fakeram_256x128 + PLACED ( 30000 100000 ) N ;
    - u_depth_table.g_bank\[2\].u_fakeram fakeram_256x128 + PLACED ( 50000 100000 ) N ;
    - u_depth_table.g_bank\[3\].u_fakeram fakeram_256x128 + PLACED ( 70000 100000 ) N ;
    - u_depth_table.g_bank\[4\].u_fakeram fakeram_256x128 + PLACED ( 90000 100000 ) N ;
    - u_depth_table.g_bank\[5\].u_fakeram fakeram_256x128 + PLACED ( 110000 100000 ) N ;
    - u_depth_table.g_bank\[6\].u_fakeram fakeram_256x128 + PLACED ( 130000 100000 ) N ;
    - u_prim_queue.g_macro\[0\].u_fakeram fakeram7_64x256 + PLACED ( 10000 10000 ) N ;
    - u_prim_queue.g_macro\[1\].u_fakeram fakeram7_64x256 + PLACED ( 50000 10000 ) N ;
    - u_prim_queue.g_macro\[2\].u_fakeram fakeram7_64x256 + PLACED ( 90000 10000 ) N ;
    - u_prim_queue.g_macro\[3\].u_fakeram fakeram7_64x256 + PLACED ( 130000 10000 ) N ;
    - u_walker.u_and AND2x2_ASAP7_75t_SL + PLACED ( 5000 5000 ) N ;
    - u_walker.u_or OR2x2_ASAP7_75t_SL + PLACED ( 6000 5000 ) N ;
    - u_walker.u_inv INVx1_ASAP7_75t_SL + PLACED ( 7000 5000 ) N ;
    - u_walker.u_buf BUFx2_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
END COMPONENTS
END DESIGN
