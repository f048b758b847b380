# ============================================================================
# grid.def    M7 vias over two slices on their M6 pins
# ============================================================================
VERSION 5.8 ;
DESIGN kiskadee_psb ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 105508 62187 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 105508 67587 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 116308 62187 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 116308 67587 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 170146 62187 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 170146 67587 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 180946 62187 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 180946 67587 ) via6_7_544_288_4_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 0 + SHAPE STRIPE ( 104708 61803 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 104708 67203 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 115508 61803 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 115508 67203 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 169346 61803 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 169346 67203 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 180146 61803 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 180146 67203 ) via6_7_544_288_4_7_78_78 ;
END SPECIALNETS
END DESIGN
