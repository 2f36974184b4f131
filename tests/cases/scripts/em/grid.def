VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 2 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 1 ;
    - u_load sg13g2_inv_1 + PLACED ( 10000 6220 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 20000 5000 ) ( 20000 35000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 10000 ) ( 35000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 30000 ) ( 35000 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 10000 ) via5_6_2200_440_1_2_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 20000 30000 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 30000 ) via5_6_2200_440_1_2_840_840 ;
END SPECIALNETS
END DESIGN
