VERSION 5.8 ;
DESIGN dbf_chip ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
