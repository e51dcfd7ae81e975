VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pic_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 1 ;
- u_sensor td_sensor + PLACED ( 28000 8000 ) N ;
END COMPONENTS
NETS 2 ;
- over_sensor_m3
  + ROUTED M3 ( 36000 2000 ) ( 36000 50000 ) ;
- over_sensor_via
  + ROUTED M5 ( 10000 20000 ) ( 40000 20000 ) VIA45 ;
END NETS
END DESIGN
