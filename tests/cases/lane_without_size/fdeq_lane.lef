VERSION 5.8 ;
MACRO fdeq_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
END fdeq_lane
END LIBRARY
