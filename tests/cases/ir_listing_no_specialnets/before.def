# ============================================================================
# before.def    The grid case without its SPECIALNETS section
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2 + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34 + ENCLOSURE 19 0 0 0 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 4 ;
    - u_macro fakeregfile_128x64 + FIXED ( 10000 2000 ) N ;
    - u_macro_clock_buffer BUFx12_ASAP7_75t_L + PLACED ( 9000 5000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 5000 ) FS ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 3000 5000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_macro_clock_buffer A ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 2000 5000 ) ( 9000 * ) ;
    - u_macro_clock ( u_macro_clock_buffer Y ) ( u_macro rclk ) + USE CLOCK ;
    - data ( u_flop QN ) ( u_gate A ) + USE SIGNAL ;
END NETS
END DESIGN
