# Test input of scripts/eco_splice_bad.sh (make bad-eco-splice), written for it
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u1 sg13g2_inv_1 + PLACED ( 960 3780 ) N ;
    - u2 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - u3 sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - kept ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 4000 ) ( 5000 * )
      NEW Metal2 ( 1200 4000 ) RECT ( -100 -570 100 0 ) ;
    - fresh ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - nearby ( u3 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 9800 4200 ) ( 1000 * ) ;
END NETS
END DESIGN
