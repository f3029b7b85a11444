VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 404300 240600 ) ;
COMPONENTS 4 ;
- u_lane1 mayfly_lane + FIXED ( 8050 7100 ) N ;
- u_lane0 mayfly_lane + FIXED ( 8050 130240 ) N ;
- u_lane3 mayfly_lane + FIXED ( 220700 7100 ) FN ;
- u_lane2 mayfly_lane + FIXED ( 220700 122110 ) FN ;
END COMPONENTS
END DESIGN
