# ============================================================================
# slice.def    Slice of two macros, three cells, a tap and fill
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59238 141750 ) ;

COMPONENTS 7 ;
    - u_memory.u_bank0_macro0.u_macro fakeregfile_128x64 + FIXED ( 540 4896 ) FN ;
    - u_memory.u_bank1_macro0.u_macro fakeregfile_128x64 + FIXED ( 50328 4896 ) N ;
    - u_lane.sum_q[0] SDFHx1_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
    - u_lane.add_0 INVx1_ASAP7_75t_L + PLACED ( 28080 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 28512 2160 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 29160 2160 ) N ;
END COMPONENTS

END DESIGN
