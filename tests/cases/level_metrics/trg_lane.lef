VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO trg_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 12.42 ;
END trg_lane

END LIBRARY
