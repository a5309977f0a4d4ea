VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
VIAS 4 ;
    - via5_6 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 90 82  + ENCLOSURE 11 11 11 11  ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
    - via7_8 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 723 20  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 3 ;
    - u_macro fakeregfile_64x64 + FIXED ( 10000 20000 ) N ;
    - u_below INVx1_ASAP7_75t_R + PLACED ( 13500 18000 ) N ;
    - u_above INVx1_ASAP7_75t_R + PLACED ( 15500 49000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 14000 0 ) ( 14000 60000 )
  NEW M4 0 + SHAPE STRIPE ( 14000 21000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 21000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 21000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 21000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 21000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 23500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 23500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 23500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 23500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 23500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 26000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 26000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 26000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 26000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 26000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 28500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 28500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 28500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 28500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 28500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 31000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 31000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 31000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 31000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 31000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 33500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 33500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 33500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 33500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 33500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 36000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 36000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 36000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 36000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 36000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 38500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 38500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 38500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 38500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 38500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 41000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 41000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 41000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 41000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 41000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 14000 43500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 14000 43500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 14000 43500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 14000 43500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 14000 43500 ) via8_9 ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 16000 0 ) ( 16000 60000 )
  NEW M4 0 + SHAPE STRIPE ( 16000 21500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 21500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 21500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 21500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 21500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 24000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 24000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 24000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 24000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 24000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 26500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 26500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 26500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 26500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 26500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 29000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 29000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 29000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 29000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 29000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 31500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 31500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 31500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 31500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 31500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 34000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 34000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 34000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 34000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 34000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 36500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 36500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 36500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 36500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 36500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 39000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 39000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 39000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 39000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 39000 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 41500 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 41500 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 41500 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 41500 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 41500 ) via8_9
  NEW M4 0 + SHAPE STRIPE ( 16000 44000 ) CASE_V45
  NEW M5 0 + SHAPE STRIPE ( 16000 44000 ) via5_6
  NEW M6 0 + SHAPE STRIPE ( 16000 44000 ) via6_7
  NEW M7 0 + SHAPE STRIPE ( 16000 44000 ) via7_8
  NEW M8 0 + SHAPE STRIPE ( 16000 44000 ) via8_9 ;
END SPECIALNETS
END DESIGN
