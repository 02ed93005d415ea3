VERSION 5.8 ;
DESIGN dbf_chip ;
END DESIGN
