VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO gooding_mud
  FOREIGN gooding_mud 0 0 ;
  CLASS BLOCK ;
  SIZE 4.000 BY 3.000 ;
END gooding_mud
END LIBRARY
