VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bacq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 849744 165306 ) ;
COMPONENTS 4 ;
    - u_lane0 bacq_lane + FIXED ( 1296 68160 ) N ;
    - u_lane1 bacq_lane + FIXED ( 218160 68160 ) N ;
    - u_lane2 bacq_lane + FIXED ( 435024 68160 ) N ;
    - u_lane3 bacq_lane + FIXED ( 651888 68160 ) N ;
END COMPONENTS
END DESIGN
