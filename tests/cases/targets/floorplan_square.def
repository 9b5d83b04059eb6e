# =============================================================================
# floorplan_square.def  Square outline at a third utilization
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wakatipu_tlr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 100440 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 98010 FS DO 1780 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0 fakeram_256x128 + PLACED ( 4000 4000 ) N ;
    - u_queue0 fakeram7_64x256 + PLACED ( 40000 4000 ) N ;
    - u_logic0 AND2x2_ASAP7_75t_R + PLACED ( 80000 2160 ) N ;
    - TAPCELL_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
