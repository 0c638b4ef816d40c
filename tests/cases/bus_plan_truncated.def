VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matariki_ifl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1560000 3320000 ) ;
COMPONENTS 3 ;
    - u_core.u_regs.control\[0\]$_DFFE_PN1P_ sg13g2_sdfrbpq_1 + PLACED ( 600960 2751840 ) N ;
    - u_core.u_regs.control\[1\]$_DFFE_PN1P_ sg13g2_sdfrbpq_2 + PLACED ( 642720 2759400 ) N ;
