VERSION 5.8 ;
MACRO views_case
  CLASS BLOCK ;
END views_case
END LIBRARY
