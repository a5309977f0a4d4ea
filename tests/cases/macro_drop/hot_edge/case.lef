VERSION 5.8 ;
VIA CASE_V45 Default
  LAYER M4 ;
 RECT -0.030 -0.020 0.030 0.020 ;
  LAYER M5 ;
 RECT -0.020 -0.030 0.020 0.030 ;
  LAYER V4 ;
 RECT -0.010 -0.010 0.010 0.010 ;
END CASE_V45
MACRO fakeregfile_64x64
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64
END LIBRARY
