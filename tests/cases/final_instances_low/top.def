# ============================================================================
# top.def    Four slices and a few cells, far short of the count
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kiskadee_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 358560 319950 ) ;

COMPONENTS 8 ;
    - u_slice0 psb_slice + FIXED ( 102708 60750 ) N ;
    - u_slice1 psb_slice + FIXED ( 167346 60750 ) N ;
    - u_slice2 psb_slice + FIXED ( 231984 60750 ) N ;
    - u_slice3 psb_slice + FIXED ( 296622 60750 ) N ;
    - u_fill_fifo.g_macro[0].u_sram.u_macro fakeregfile_64x64 + FIXED ( 2160 210000 ) N ;
    - u_spine.fill_near_data_q[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 30000 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 30000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 121080 30000 ) N ;
END COMPONENTS

END DESIGN
