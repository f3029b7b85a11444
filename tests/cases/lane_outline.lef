VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mayfly_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 177.55 BY 103.14 ;
END mayfly_lane

END LIBRARY
