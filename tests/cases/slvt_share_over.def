VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - fast_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - fast_2 BUFx4f_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
    - logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - logic_1 NOR2xp33_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - logic_2 INVx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - logic_3 AND2x2_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - logic_4 BUFx2_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - logic_5 OR2x2_ASAP7_75t_R + PLACED ( 3000 540 ) N ;
    - logic_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 810 ) FS ;
END COMPONENTS
END DESIGN
