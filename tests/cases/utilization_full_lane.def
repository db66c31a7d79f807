VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bacq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1350 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 702 540 ) N ;
    - cell_2 INVx1_ASAP7_75t_L + PLACED ( 864 540 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 1026 540 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
    - cell_5 INVx1_ASAP7_75t_L + PLACED ( 1350 540 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 1512 540 ) N ;
    - cell_7 INVx1_ASAP7_75t_L + PLACED ( 1674 540 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 1836 540 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 1998 540 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - cell_11 INVx1_ASAP7_75t_L + PLACED ( 2322 540 ) N ;
    - cell_12 INVx1_ASAP7_75t_L + PLACED ( 2484 540 ) N ;
    - cell_13 INVx1_ASAP7_75t_L + PLACED ( 2646 540 ) N ;
END COMPONENTS
END DESIGN
