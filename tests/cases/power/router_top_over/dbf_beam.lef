VERSION 5.8 ;
MACRO dbf_beam
END dbf_beam
END LIBRARY
