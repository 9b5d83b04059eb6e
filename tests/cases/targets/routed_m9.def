# =============================================================================
# routed_m9.def  Signal wire on M9
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wakatipu_tlr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 252936 189810 ) ;
NETS 2 ;
    - bin_valid ( PIN bin_valid ) ( u_bin_out.valid QN )
      + ROUTED M2 ( 240000 90000 ) ( 250000 * )
      NEW M3 ( 250000 90000 ) ( * 95000 ) ;
    - _00042_ ( u_walker.u_and Y ) ( u_depth_table.u_or A )
      + ROUTED M4 ( 100000 100000 ) ( 120000 * )
      NEW M9 ( 120000 100000 ) ( * 140000 ) ;
END NETS
END DESIGN
