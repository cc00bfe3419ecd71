VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rwf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171288 132840 ) ;
END DESIGN
