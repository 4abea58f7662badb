VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via1_rail + VIARULE Via1_GEN_1 + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 10 50 5 50 + ROWCOL 1 4 ;
END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 200000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
      NEW Metal1 0 + SHAPE STRIPE ( 100000 10000 ) via1_rail ;
END SPECIALNETS
END DESIGN
