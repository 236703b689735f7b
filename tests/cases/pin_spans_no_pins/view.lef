VERSION 5.8 ;
MACRO case
  CLASS BLOCK ;
  SIZE 100.0 BY 50.0 ;
END case
END LIBRARY
