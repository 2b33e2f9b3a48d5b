VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN collector ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
