# ============================================================================
# after.def    The grid case under another design name
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN other_case ;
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
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 4000 540 ) ( 4000 19000 )
      NEW M6 288 + SHAPE STRIPE ( 540 6000 ) ( 19000 6000 )
      NEW M5 0 + SHAPE STRIPE ( 4000 6000 ) via5_6_120_288_1_2
      NEW M4 0 + SHAPE STRIPE ( 4000 3000 ) VIA45 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 4192 540 ) ( 4192 19000 )
      NEW M6 288 + SHAPE STRIPE ( 540 6384 ) ( 19000 6384 )
      NEW M5 0 + SHAPE STRIPE ( 4192 6384 ) via5_6_120_288_1_2
      NEW M4 0 + SHAPE STRIPE ( 4192 3000 ) VIA45 DO 2 BY 1 STEP 0 270 ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_macro_clock_buffer A ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 2000 5000 ) ( 9000 * ) ;
    - u_macro_clock ( u_macro_clock_buffer Y ) ( u_macro rclk ) + USE CLOCK ;
    - data ( u_flop QN ) ( u_gate A ) + USE SIGNAL ;
END NETS
END DESIGN
