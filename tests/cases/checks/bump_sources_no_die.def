VERSION 5.8 ;
DESIGN x ;
END DESIGN
