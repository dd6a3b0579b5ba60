# Test input of scripts/eco_splice_bad.sh (make bad-eco-splice), written for it
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u1 sg13g2_inv_1 + PLACED ( 960 3780 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - u3 sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 8640 3780 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - kept ( u1 Y ) ( u2 A ) + ROUTED Metal2 200 + SHAPE STRIPE ( 1200 4000 ) ( 5000 * ) ;
END SPECIALNETS
NETS 3 ;
    - kept ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - fresh ( u2 Y ) ( u3 A ) ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 4000 ) ( 9800 * ) ;
    - nearby ( u3 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 9800 4400 ) ( 1000 * ) ;
END NETS
END DESIGN
