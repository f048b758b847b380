# ============================================================================
# final.def    Slice core far larger than its cells and macros
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 95580 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 350 STEP 54 270 ;

COMPONENTS 12 ;
    - u_memory.u_bank0_macro0.u_macro fakeregfile_128x64 + FIXED ( 540 540 ) FN ;
    - u_memory.u_bank0_macro1.u_macro fakeregfile_128x64 + FIXED ( 540 34332 ) FN ;
    - u_memory.u_bank0_macro2.u_macro fakeregfile_128x64 + FIXED ( 9720 540 ) FN ;
    - u_memory.u_bank0_macro3.u_macro fakeregfile_128x64 + FIXED ( 9720 34332 ) FN ;
    - u_memory.u_bank1_macro0.u_macro fakeregfile_128x64 + FIXED ( 45900 540 ) N ;
    - u_memory.u_bank1_macro1.u_macro fakeregfile_128x64 + FIXED ( 45900 34332 ) N ;
    - u_memory.u_bank1_macro2.u_macro fakeregfile_128x64 + FIXED ( 36720 540 ) N ;
    - u_memory.u_bank1_macro3.u_macro fakeregfile_128x64 + FIXED ( 36720 34332 ) N ;
    - u_lane.sum_q[0] SDFHx1_ASAP7_75t_L + PLACED ( 27000 70200 ) N ;
    - u_lane.add_0 INVx1_ASAP7_75t_L + PLACED ( 28080 70200 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 70200 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 28296 70200 ) N ;
END COMPONENTS

END DESIGN
