# ============================================================================
# top.def    Three slices, the first channel 14 um wide
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kiskadee_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 358560 319950 ) ;

COMPONENTS 4 ;
    - u_slice0 psb_slice + FIXED ( 102708 60750 ) N ;
    - u_slice1 psb_slice + FIXED ( 175946 60750 ) N ;
    - u_slice2 psb_slice + FIXED ( 240584 60750 ) N ;
    - u_spine.fill_near_data_q[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 30000 ) N ;
END COMPONENTS

END DESIGN
