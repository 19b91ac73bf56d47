VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qm_bank
  CLASS BLOCK ;
  SIZE 128.034 BY 65.34 ;
END qm_bank

END LIBRARY
