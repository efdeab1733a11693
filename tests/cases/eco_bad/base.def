VERSION 5.8 ;
DESIGN psfp ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - u_b sg13g2_nand2_1 + PLACED ( 5000 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n_a ( u_a Y ) ( u_b A ) ;
END NETS
END DESIGN
