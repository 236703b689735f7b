VERSION 5.8 ;
MACRO mlse_branch
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
END mlse_branch
END LIBRARY
