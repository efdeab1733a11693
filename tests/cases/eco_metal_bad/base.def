VERSION 5.8 ;
DESIGN psfp ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - spare_g000_nand2_2_0 sg13g2_nand2_2 + PLACED ( 3000 3780 ) N ;
    - spare_g000_inv_2_0 sg13g2_inv_2 + PLACED ( 5400 3780 ) N ;
    - spare_g000_tie_low_0 sg13g2_tielo + PLACED ( 7000 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 9000 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - n_a ( u_a Y ) ;
    - spare_g000_low_0 ( spare_g000_tie_low_0 L_LO ) ( spare_g000_nand2_2_0 A ) ( spare_g000_nand2_2_0 B ) ( spare_g000_inv_2_0 A ) ;
END NETS
END DESIGN
