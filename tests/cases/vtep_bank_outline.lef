VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO vtep_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 122.688 BY 120.960 ;
END vtep_bank
END LIBRARY
