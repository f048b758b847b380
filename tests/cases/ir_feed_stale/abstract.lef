# ============================================================================
# abstract.lef    Slice supply pins, the two lowest M6 straps of each net
# ============================================================================
VERSION 5.8 ;
MACRO psb_slice
  CLASS BLOCK ;
  SIZE 59.238 BY 141.75 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 6.693 58.698 6.981 ;
        RECT  0.54 1.293 58.698 1.581 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 6.309 58.698 6.597 ;
        RECT  0.54 0.909 58.698 1.197 ;
    END
  END VSS
END psb_slice
END LIBRARY
