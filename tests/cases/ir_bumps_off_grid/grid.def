# ============================================================================
# grid.def    M9 supply straps of the top's grid stage
# ============================================================================
VERSION 5.8 ;
DESIGN kiskadee_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 319950 ) ( 101088 319950 ) ( 101088 205200 ) ( 358560 205200 ) ( 358560 0 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 352040 531 ) ( 352040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 346040 531 ) ( 346040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 340040 531 ) ( 340040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 334040 531 ) ( 334040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 328040 531 ) ( 328040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 322040 531 ) ( 322040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 316040 531 ) ( 316040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 310040 531 ) ( 310040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 304040 531 ) ( 304040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 298040 531 ) ( 298040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 292040 531 ) ( 292040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 286040 531 ) ( 286040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 280040 531 ) ( 280040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 274040 531 ) ( 274040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 268040 531 ) ( 268040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 262040 531 ) ( 262040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 256040 531 ) ( 256040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 250040 531 ) ( 250040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 244040 531 ) ( 244040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 238040 531 ) ( 238040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 232040 531 ) ( 232040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 226040 531 ) ( 226040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 220040 531 ) ( 220040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 214040 531 ) ( 214040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 208040 531 ) ( 208040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 202040 531 ) ( 202040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 196040 531 ) ( 196040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 190040 531 ) ( 190040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 184040 531 ) ( 184040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 178040 531 ) ( 178040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 172040 531 ) ( 172040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 166040 531 ) ( 166040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 160040 531 ) ( 160040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 154040 531 ) ( 154040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 148040 531 ) ( 148040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 142040 531 ) ( 142040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 136040 531 ) ( 136040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 130040 531 ) ( 130040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 124040 531 ) ( 124040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 118040 531 ) ( 118040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 112040 531 ) ( 112040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 106040 531 ) ( 106040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 100040 531 ) ( 100040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 94040 531 ) ( 94040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 88040 531 ) ( 88040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 82040 531 ) ( 82040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 76040 531 ) ( 76040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 70040 531 ) ( 70040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 64040 531 ) ( 64040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 58040 531 ) ( 58040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 52040 531 ) ( 52040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 46040 531 ) ( 46040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 40040 531 ) ( 40040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 34040 531 ) ( 34040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 28040 531 ) ( 28040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 22040 531 ) ( 22040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 16040 531 ) ( 16040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 10040 531 ) ( 10040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 4040 531 ) ( 4040 319419 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 355040 531 ) ( 355040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 349040 531 ) ( 349040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 343040 531 ) ( 343040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 337040 531 ) ( 337040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 331040 531 ) ( 331040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 325040 531 ) ( 325040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 319040 531 ) ( 319040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 313040 531 ) ( 313040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 307040 531 ) ( 307040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 301040 531 ) ( 301040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 295040 531 ) ( 295040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 289040 531 ) ( 289040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 283040 531 ) ( 283040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 277040 531 ) ( 277040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 271040 531 ) ( 271040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 265040 531 ) ( 265040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 259040 531 ) ( 259040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 253040 531 ) ( 253040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 247040 531 ) ( 247040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 241040 531 ) ( 241040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 235040 531 ) ( 235040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 229040 531 ) ( 229040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 223040 531 ) ( 223040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 217040 531 ) ( 217040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 211040 531 ) ( 211040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 205040 531 ) ( 205040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 199040 531 ) ( 199040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 193040 531 ) ( 193040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 187040 531 ) ( 187040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 181040 531 ) ( 181040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 175040 531 ) ( 175040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 169040 531 ) ( 169040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 163040 531 ) ( 163040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 157040 531 ) ( 157040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 151040 531 ) ( 151040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 145040 531 ) ( 145040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 139040 531 ) ( 139040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 133040 531 ) ( 133040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 127040 531 ) ( 127040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 121040 531 ) ( 121040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 115040 531 ) ( 115040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 109040 531 ) ( 109040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 103040 531 ) ( 103040 204200 )
      NEW M9 2000 + SHAPE STRIPE ( 97040 531 ) ( 97040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 91040 531 ) ( 91040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 85040 531 ) ( 85040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 79040 531 ) ( 79040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 73040 531 ) ( 73040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 67040 531 ) ( 67040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 61040 531 ) ( 61040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 55040 531 ) ( 55040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 49040 531 ) ( 49040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 43040 531 ) ( 43040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 37040 531 ) ( 37040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 31040 531 ) ( 31040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 25040 531 ) ( 25040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 19040 531 ) ( 19040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 13040 531 ) ( 13040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 7040 531 ) ( 7040 319419 )
      NEW M9 2000 + SHAPE STRIPE ( 1040 531 ) ( 1040 319419 ) ;
END SPECIALNETS
END DESIGN
