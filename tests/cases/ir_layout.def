VERSION 5.8 ;
DESIGN etb ;
END DESIGN
