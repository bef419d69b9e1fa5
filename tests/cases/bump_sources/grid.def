VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 480 + SHAPE STRIPE ( 24000 0 ) ( 24000 100000 )
      NEW M9 480 + SHAPE STRIPE ( 76000 0 ) ( 76000 100000 )
      NEW M8 480 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 480 + SHAPE STRIPE ( 26000 0 ) ( 26000 100000 )
      NEW M9 480 + SHAPE STRIPE ( 74000 0 ) ( 74000 100000 ) ;
END SPECIALNETS
END DESIGN
