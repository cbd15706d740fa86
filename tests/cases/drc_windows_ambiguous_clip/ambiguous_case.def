VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ambiguous_case ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 54000 34000 ) ;
END DESIGN
