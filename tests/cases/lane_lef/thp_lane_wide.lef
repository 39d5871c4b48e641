VERSION 5.8 ;
MACRO thp_lane
  CLASS BLOCK ;
  SIZE 1049.28 BY 1697.22 ;
  OBS
    LAYER Metal1 ;
     RECT  0.335 6.93 1049.100 1697.22 ;
  END
END thp_lane
END LIBRARY
