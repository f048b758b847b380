# ============================================================================
# slice.def    Slice outline with one macro near each side
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59238 141750 ) ;

COMPONENTS 2 ;
    - u_memory.u_bank0_macro0.u_macro fakeregfile_128x64 + FIXED ( 540 4896 ) FN ;
    - u_memory.u_bank1_macro0.u_macro fakeregfile_128x64 + FIXED ( 50328 4896 ) N ;
END COMPONENTS

END DESIGN
