VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dvu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dvu_slice 0 0 ;
  SIZE 160.000 BY 110.000 ;
END dvu_slice

END LIBRARY
