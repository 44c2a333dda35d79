VERSION 5.8 ;

MACRO sch_channel
  CLASS BLOCK ;
  SIZE 6 BY 8 ;
END sch_channel

MACRO sch_ingress
  CLASS BLOCK ;
  SIZE 20 BY 4 ;
END sch_ingress

END LIBRARY
