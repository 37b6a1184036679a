VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.62 BY 4.86 ;
END small_bank

END LIBRARY
