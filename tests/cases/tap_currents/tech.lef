LAYER TopMetal1
  TYPE ROUTING ;
  WIDTH 1.64 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  SPACING 1.06 ;
  WIDTH 0.9 ;
  ENCLOSURE BELOW 0.5 0.5 ;
  ENCLOSURE ABOVE 0.5 0.5 ;
  DCCURRENTDENSITY AVERAGE 10 ;
END TopVia2
