# ============================================================================
# slice.def    Stand-in for the slice layout that both reports name
# ============================================================================
VERSION 5.8 ;
DESIGN psb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59184 141750 ) ;
END DESIGN
