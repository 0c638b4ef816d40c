VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matariki_ifl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1560000 3320000 ) ;
COMPONENTS 3 ;
    - fault_tie sg13g2_tiehi + PLACED ( 400320 400680 ) N ;
    - fault_buffer sg13g2_buf_1 + PLACED ( 1000320 400680 ) N ;
    - fault_load sg13g2_sdfrbpq_1 + PLACED ( 1500480 400680 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - fault_constant ( fault_tie L_HI ) ( fault_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 401280 402570 ) ( 1000800 * ) ;
    - fault_repeated ( fault_buffer X ) ( fault_load D ) + USE SIGNAL
      + ROUTED Metal2 ( 1001760 402570 ) ( 1501440 * ) ;
END NETS
END DESIGN
