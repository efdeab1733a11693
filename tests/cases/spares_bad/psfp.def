# Written by tests/gen_spares_bad.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 600000 ) ;
COMPONENTS 291 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 40000 100000 ) N ;
    - u_meter.first_reg sg13g2_sdfrbpq_1 + PLACED ( 60000 100000 ) N ;
    - u_meter.last_reg sg13g2_sdfrbpq_1 + PLACED ( 80000 100000 ) N ;
    - u_meter.sum sg13g2_nand2_1 + PLACED ( 100000 100000 ) N ;
    - scan_en_buffer sg13g2_buf_4 + PLACED ( 120000 100000 ) N ;
    - scan_out_buffer sg13g2_buf_1 + PLACED ( 140000 100000 ) N ;
    - u_core_reset_sync.stages[1] sg13g2_dfrbpq_1 + PLACED ( 20000 100000 ) N ;
    - reset_buffer sg13g2_buf_4 + PLACED ( 30000 100000 ) N ;
    - spare_m0_inv_2_0 sg13g2_inv_2 + PLACED ( 285000 292440 ) N ;
    - spare_m0_tie_low_0 sg13g2_tielo + PLACED ( 290000 292440 ) N ;
    - spare_m0_inv_2_1 sg13g2_inv_2 + PLACED ( 295000 292440 ) N ;
    - spare_m0_inv_2_2 sg13g2_inv_2 + PLACED ( 300000 292440 ) N ;
    - spare_m0_inv_2_3 sg13g2_inv_2 + PLACED ( 305000 292440 ) N ;
    - spare_m0_inv_2_4 sg13g2_inv_2 + PLACED ( 310000 292440 ) N ;
    - spare_m0_inv_2_5 sg13g2_inv_2 + PLACED ( 285000 296220 ) N ;
    - spare_m0_inv_2_6 sg13g2_inv_2 + PLACED ( 290000 296220 ) N ;
    - spare_m0_tie_low_1 sg13g2_tielo + PLACED ( 295000 296220 ) N ;
    - spare_m0_inv_2_7 sg13g2_inv_2 + PLACED ( 300000 296220 ) N ;
    - spare_m0_inv_2_8 sg13g2_inv_2 + PLACED ( 305000 296220 ) N ;
    - spare_m0_inv_2_9 sg13g2_inv_2 + PLACED ( 310000 296220 ) N ;
    - spare_m0_inv_2_10 sg13g2_inv_2 + PLACED ( 285000 300000 ) N ;
    - spare_m0_inv_2_11 sg13g2_inv_2 + PLACED ( 290000 300000 ) N ;
    - spare_m0_inv_2_12 sg13g2_inv_2 + PLACED ( 295000 300000 ) N ;
    - spare_m0_tie_low_2 sg13g2_tielo + PLACED ( 300000 300000 ) N ;
    - spare_m0_inv_2_13 sg13g2_inv_2 + PLACED ( 305000 300000 ) N ;
    - spare_m0_inv_2_14 sg13g2_inv_2 + PLACED ( 310000 300000 ) N ;
    - spare_m0_inv_2_15 sg13g2_inv_2 + PLACED ( 285000 303780 ) N ;
    - spare_m0_inv_2_16 sg13g2_inv_2 + PLACED ( 290000 303780 ) N ;
    - spare_m0_inv_2_17 sg13g2_inv_2 + PLACED ( 295000 303780 ) N ;
    - spare_m0_inv_2_18 sg13g2_inv_2 + PLACED ( 300000 303780 ) N ;
    - spare_m0_tie_low_3 sg13g2_tielo + PLACED ( 305000 303780 ) N ;
    - spare_m0_inv_2_19 sg13g2_inv_2 + PLACED ( 310000 303780 ) N ;
    - spare_m0_inv_2_20 sg13g2_inv_2 + PLACED ( 285000 307560 ) N ;
    - spare_m0_inv_2_21 sg13g2_inv_2 + PLACED ( 290000 307560 ) N ;
    - spare_m0_inv_2_22 sg13g2_inv_2 + PLACED ( 295000 307560 ) N ;
    - spare_m0_inv_2_23 sg13g2_inv_2 + PLACED ( 300000 307560 ) N ;
    - spare_m0_inv_2_24 sg13g2_inv_2 + PLACED ( 305000 307560 ) N ;
    - spare_m0_tie_low_4 sg13g2_tielo + PLACED ( 310000 307560 ) N ;
    - spare_m0_inv_2_25 sg13g2_inv_2 + PLACED ( 285000 292440 ) N ;
    - spare_m0_inv_2_26 sg13g2_inv_2 + PLACED ( 290000 292440 ) N ;
    - spare_m0_inv_2_27 sg13g2_inv_2 + PLACED ( 295000 292440 ) N ;
    - spare_m0_inv_2_28 sg13g2_inv_2 + PLACED ( 300000 292440 ) N ;
    - spare_m0_inv_2_29 sg13g2_inv_2 + PLACED ( 305000 292440 ) N ;
    - spare_m0_inv_2_30 sg13g2_inv_2 + PLACED ( 310000 292440 ) N ;
    - spare_m0_tie_low_5 sg13g2_tielo + PLACED ( 285000 296220 ) N ;
    - spare_m0_inv_2_31 sg13g2_inv_2 + PLACED ( 290000 296220 ) N ;
    - spare_m0_nand2_2_0 sg13g2_nand2_2 + PLACED ( 295000 296220 ) N ;
    - spare_m0_nand2_2_1 sg13g2_nand2_2 + PLACED ( 300000 296220 ) N ;
    - spare_m0_nand2_2_2 sg13g2_nand2_2 + PLACED ( 305000 296220 ) N ;
    - spare_m0_tie_low_6 sg13g2_tielo + PLACED ( 310000 296220 ) N ;
    - spare_m0_nand2_2_3 sg13g2_nand2_2 + PLACED ( 285000 300000 ) N ;
    - spare_m0_nand2_2_4 sg13g2_nand2_2 + PLACED ( 290000 300000 ) N ;
    - spare_m0_nand2_2_5 sg13g2_nand2_2 + PLACED ( 295000 300000 ) N ;
    - spare_m0_tie_low_7 sg13g2_tielo + PLACED ( 300000 300000 ) N ;
    - spare_m0_nand2_2_6 sg13g2_nand2_2 + PLACED ( 305000 300000 ) N ;
    - spare_m0_nand2_2_7 sg13g2_nand2_2 + PLACED ( 310000 300000 ) N ;
    - spare_m0_nand2_2_8 sg13g2_nand2_2 + PLACED ( 285000 303780 ) N ;
    - spare_m0_tie_low_8 sg13g2_tielo + PLACED ( 290000 303780 ) N ;
    - spare_m0_nand2_2_9 sg13g2_nand2_2 + PLACED ( 295000 303780 ) N ;
    - spare_m0_nand2_2_10 sg13g2_nand2_2 + PLACED ( 300000 303780 ) N ;
    - spare_m0_nand2_2_11 sg13g2_nand2_2 + PLACED ( 305000 303780 ) N ;
    - spare_m0_tie_low_9 sg13g2_tielo + PLACED ( 310000 303780 ) N ;
    - spare_m0_nand2_2_12 sg13g2_nand2_2 + PLACED ( 285000 307560 ) N ;
    - spare_m0_nand2_2_13 sg13g2_nand2_2 + PLACED ( 290000 307560 ) N ;
    - spare_m0_nand2_2_14 sg13g2_nand2_2 + PLACED ( 295000 307560 ) N ;
    - spare_m0_tie_low_10 sg13g2_tielo + PLACED ( 300000 307560 ) N ;
    - spare_m0_nand2_2_15 sg13g2_nand2_2 + PLACED ( 305000 307560 ) N ;
    - spare_m0_nand2_2_16 sg13g2_nand2_2 + PLACED ( 310000 307560 ) N ;
    - spare_m0_nand2_2_17 sg13g2_nand2_2 + PLACED ( 285000 292440 ) N ;
    - spare_m0_tie_low_11 sg13g2_tielo + PLACED ( 290000 292440 ) N ;
    - spare_m0_nand2_2_18 sg13g2_nand2_2 + PLACED ( 295000 292440 ) N ;
    - spare_m0_nand2_2_19 sg13g2_nand2_2 + PLACED ( 300000 292440 ) N ;
    - spare_m0_nand2_2_20 sg13g2_nand2_2 + PLACED ( 305000 292440 ) N ;
    - spare_m0_tie_low_12 sg13g2_tielo + PLACED ( 310000 292440 ) N ;
    - spare_m0_nand2_2_21 sg13g2_nand2_2 + PLACED ( 285000 296220 ) N ;
    - spare_m0_nand2_2_22 sg13g2_nand2_2 + PLACED ( 290000 296220 ) N ;
    - spare_m0_nand2_2_23 sg13g2_nand2_2 + PLACED ( 295000 296220 ) N ;
    - spare_m0_tie_low_13 sg13g2_tielo + PLACED ( 300000 296220 ) N ;
    - spare_m0_nand2_2_24 sg13g2_nand2_2 + PLACED ( 305000 296220 ) N ;
    - spare_m0_nand2_2_25 sg13g2_nand2_2 + PLACED ( 310000 296220 ) N ;
    - spare_m0_nand2_2_26 sg13g2_nand2_2 + PLACED ( 285000 300000 ) N ;
    - spare_m0_tie_low_14 sg13g2_tielo + PLACED ( 290000 300000 ) N ;
    - spare_m0_nand2_2_27 sg13g2_nand2_2 + PLACED ( 295000 300000 ) N ;
    - spare_m0_nand2_2_28 sg13g2_nand2_2 + PLACED ( 300000 300000 ) N ;
    - spare_m0_nand2_2_29 sg13g2_nand2_2 + PLACED ( 305000 300000 ) N ;
    - spare_m0_tie_low_15 sg13g2_tielo + PLACED ( 310000 300000 ) N ;
    - spare_m0_nand2_2_30 sg13g2_nand2_2 + PLACED ( 285000 303780 ) N ;
    - spare_m0_nand2_2_31 sg13g2_nand2_2 + PLACED ( 290000 303780 ) N ;
    - spare_m0_nand2_2_32 sg13g2_nand2_2 + PLACED ( 295000 303780 ) N ;
    - spare_m0_tie_low_16 sg13g2_tielo + PLACED ( 300000 303780 ) N ;
    - spare_m0_nand2_2_33 sg13g2_nand2_2 + PLACED ( 305000 303780 ) N ;
    - spare_m0_nand2_2_34 sg13g2_nand2_2 + PLACED ( 310000 303780 ) N ;
    - spare_m0_nand2_2_35 sg13g2_nand2_2 + PLACED ( 285000 307560 ) N ;
    - spare_m0_tie_low_17 sg13g2_tielo + PLACED ( 290000 307560 ) N ;
    - spare_m0_nand2_2_36 sg13g2_nand2_2 + PLACED ( 295000 307560 ) N ;
    - spare_m0_nand2_2_37 sg13g2_nand2_2 + PLACED ( 300000 307560 ) N ;
    - spare_m0_nand2_2_38 sg13g2_nand2_2 + PLACED ( 305000 307560 ) N ;
    - spare_m0_tie_low_18 sg13g2_tielo + PLACED ( 310000 307560 ) N ;
    - spare_m0_nand2_2_39 sg13g2_nand2_2 + PLACED ( 285000 292440 ) N ;
    - spare_m0_nor2_2_0 sg13g2_nor2_2 + PLACED ( 290000 292440 ) N ;
    - spare_m0_nor2_2_1 sg13g2_nor2_2 + PLACED ( 295000 292440 ) N ;
    - spare_m0_tie_low_19 sg13g2_tielo + PLACED ( 300000 292440 ) N ;
    - spare_m0_nor2_2_2 sg13g2_nor2_2 + PLACED ( 305000 292440 ) N ;
    - spare_m0_nor2_2_3 sg13g2_nor2_2 + PLACED ( 310000 292440 ) N ;
    - spare_m0_nor2_2_4 sg13g2_nor2_2 + PLACED ( 285000 296220 ) N ;
    - spare_m0_tie_low_20 sg13g2_tielo + PLACED ( 290000 296220 ) N ;
    - spare_m0_nor2_2_5 sg13g2_nor2_2 + PLACED ( 295000 296220 ) N ;
    - spare_m0_nor2_2_6 sg13g2_nor2_2 + PLACED ( 300000 296220 ) N ;
    - spare_m0_nor2_2_7 sg13g2_nor2_2 + PLACED ( 305000 296220 ) N ;
    - spare_m0_tie_low_21 sg13g2_tielo + PLACED ( 310000 296220 ) N ;
    - spare_m0_nor2_2_8 sg13g2_nor2_2 + PLACED ( 285000 300000 ) N ;
    - spare_m0_nor2_2_9 sg13g2_nor2_2 + PLACED ( 290000 300000 ) N ;
    - spare_m0_nor2_2_10 sg13g2_nor2_2 + PLACED ( 295000 300000 ) N ;
    - spare_m0_tie_low_22 sg13g2_tielo + PLACED ( 300000 300000 ) N ;
    - spare_m0_nor2_2_11 sg13g2_nor2_2 + PLACED ( 305000 300000 ) N ;
    - spare_m0_nor2_2_12 sg13g2_nor2_2 + PLACED ( 310000 300000 ) N ;
    - spare_m0_nor2_2_13 sg13g2_nor2_2 + PLACED ( 285000 303780 ) N ;
    - spare_m0_tie_low_23 sg13g2_tielo + PLACED ( 290000 303780 ) N ;
    - spare_m0_nor2_2_14 sg13g2_nor2_2 + PLACED ( 295000 303780 ) N ;
    - spare_m0_nor2_2_15 sg13g2_nor2_2 + PLACED ( 300000 303780 ) N ;
    - spare_m0_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 305000 303780 ) N ;
    - spare_m0_tie_low_24 sg13g2_tielo + PLACED ( 310000 303780 ) N ;
    - spare_m0_a21oi_1_1 sg13g2_a21oi_1 + PLACED ( 285000 307560 ) N ;
    - spare_m0_a21oi_1_2 sg13g2_a21oi_1 + PLACED ( 290000 307560 ) N ;
    - spare_m0_tie_low_25 sg13g2_tielo + PLACED ( 295000 307560 ) N ;
    - spare_m0_a21oi_1_3 sg13g2_a21oi_1 + PLACED ( 300000 307560 ) N ;
    - spare_m0_a21oi_1_4 sg13g2_a21oi_1 + PLACED ( 305000 307560 ) N ;
    - spare_m0_tie_low_26 sg13g2_tielo + PLACED ( 310000 307560 ) N ;
    - spare_m0_a21oi_1_5 sg13g2_a21oi_1 + PLACED ( 285000 292440 ) N ;
    - spare_m0_a21oi_1_6 sg13g2_a21oi_1 + PLACED ( 290000 292440 ) N ;
    - spare_m0_tie_low_27 sg13g2_tielo + PLACED ( 295000 292440 ) N ;
    - spare_m0_a21oi_1_7 sg13g2_a21oi_1 + PLACED ( 300000 292440 ) N ;
    - spare_m0_a21oi_1_8 sg13g2_a21oi_1 + PLACED ( 305000 292440 ) N ;
    - spare_m0_tie_low_28 sg13g2_tielo + PLACED ( 310000 292440 ) N ;
    - spare_m0_a21oi_1_9 sg13g2_a21oi_1 + PLACED ( 285000 296220 ) N ;
    - spare_m0_a21oi_1_10 sg13g2_a21oi_1 + PLACED ( 290000 296220 ) N ;
    - spare_m0_tie_low_29 sg13g2_tielo + PLACED ( 295000 296220 ) N ;
    - spare_m0_a21oi_1_11 sg13g2_a21oi_1 + PLACED ( 300000 296220 ) N ;
    - spare_m0_a21oi_1_12 sg13g2_a21oi_1 + PLACED ( 305000 296220 ) N ;
    - spare_m0_tie_low_30 sg13g2_tielo + PLACED ( 310000 296220 ) N ;
    - spare_m0_a21oi_1_13 sg13g2_a21oi_1 + PLACED ( 285000 300000 ) N ;
    - spare_m0_a21oi_1_14 sg13g2_a21oi_1 + PLACED ( 290000 300000 ) N ;
    - spare_m0_tie_low_31 sg13g2_tielo + PLACED ( 295000 300000 ) N ;
    - spare_m0_a21oi_1_15 sg13g2_a21oi_1 + PLACED ( 300000 300000 ) N ;
    - spare_m0_a21oi_1_16 sg13g2_a21oi_1 + PLACED ( 305000 300000 ) N ;
    - spare_m0_tie_low_32 sg13g2_tielo + PLACED ( 310000 300000 ) N ;
    - spare_m0_a21oi_1_17 sg13g2_a21oi_1 + PLACED ( 285000 303780 ) N ;
    - spare_m0_a21oi_1_18 sg13g2_a21oi_1 + PLACED ( 290000 303780 ) N ;
    - spare_m0_tie_low_33 sg13g2_tielo + PLACED ( 295000 303780 ) N ;
    - spare_m0_a21oi_1_19 sg13g2_a21oi_1 + PLACED ( 300000 303780 ) N ;
    - spare_m0_a21oi_1_20 sg13g2_a21oi_1 + PLACED ( 305000 303780 ) N ;
    - spare_m0_tie_low_34 sg13g2_tielo + PLACED ( 310000 303780 ) N ;
    - spare_m0_a21oi_1_21 sg13g2_a21oi_1 + PLACED ( 285000 307560 ) N ;
    - spare_m0_a21oi_1_22 sg13g2_a21oi_1 + PLACED ( 290000 307560 ) N ;
    - spare_m0_tie_low_35 sg13g2_tielo + PLACED ( 295000 307560 ) N ;
    - spare_m0_a21oi_1_23 sg13g2_a21oi_1 + PLACED ( 300000 307560 ) N ;
    - spare_m0_a21oi_1_24 sg13g2_a21oi_1 + PLACED ( 305000 307560 ) N ;
    - spare_m0_tie_low_36 sg13g2_tielo + PLACED ( 310000 307560 ) N ;
    - spare_m0_a21oi_1_25 sg13g2_a21oi_1 + PLACED ( 285000 292440 ) N ;
    - spare_m0_a21oi_1_26 sg13g2_a21oi_1 + PLACED ( 290000 292440 ) N ;
    - spare_m0_tie_low_37 sg13g2_tielo + PLACED ( 295000 292440 ) N ;
    - spare_m0_a21oi_1_27 sg13g2_a21oi_1 + PLACED ( 300000 292440 ) N ;
    - spare_m0_a21oi_1_28 sg13g2_a21oi_1 + PLACED ( 305000 292440 ) N ;
    - spare_m0_tie_low_38 sg13g2_tielo + PLACED ( 310000 292440 ) N ;
    - spare_m0_a21oi_1_29 sg13g2_a21oi_1 + PLACED ( 285000 296220 ) N ;
    - spare_m0_a21oi_1_30 sg13g2_a21oi_1 + PLACED ( 290000 296220 ) N ;
    - spare_m0_tie_low_39 sg13g2_tielo + PLACED ( 295000 296220 ) N ;
    - spare_m0_a21oi_1_31 sg13g2_a21oi_1 + PLACED ( 300000 296220 ) N ;
    - spare_m0_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 305000 296220 ) N ;
    - spare_m0_tie_low_40 sg13g2_tielo + PLACED ( 310000 296220 ) N ;
    - spare_m0_o21ai_1_1 sg13g2_o21ai_1 + PLACED ( 285000 300000 ) N ;
    - spare_m0_o21ai_1_2 sg13g2_o21ai_1 + PLACED ( 290000 300000 ) N ;
    - spare_m0_tie_low_41 sg13g2_tielo + PLACED ( 295000 300000 ) N ;
    - spare_m0_o21ai_1_3 sg13g2_o21ai_1 + PLACED ( 300000 300000 ) N ;
    - spare_m0_o21ai_1_4 sg13g2_o21ai_1 + PLACED ( 305000 300000 ) N ;
    - spare_m0_tie_low_42 sg13g2_tielo + PLACED ( 310000 300000 ) N ;
    - spare_m0_o21ai_1_5 sg13g2_o21ai_1 + PLACED ( 285000 303780 ) N ;
    - spare_m0_o21ai_1_6 sg13g2_o21ai_1 + PLACED ( 290000 303780 ) N ;
    - spare_m0_tie_low_43 sg13g2_tielo + PLACED ( 295000 303780 ) N ;
    - spare_m0_o21ai_1_7 sg13g2_o21ai_1 + PLACED ( 300000 303780 ) N ;
    - spare_m0_o21ai_1_8 sg13g2_o21ai_1 + PLACED ( 305000 303780 ) N ;
    - spare_m0_tie_low_44 sg13g2_tielo + PLACED ( 310000 303780 ) N ;
    - spare_m0_o21ai_1_9 sg13g2_o21ai_1 + PLACED ( 285000 307560 ) N ;
    - spare_m0_o21ai_1_10 sg13g2_o21ai_1 + PLACED ( 290000 307560 ) N ;
    - spare_m0_tie_low_45 sg13g2_tielo + PLACED ( 295000 307560 ) N ;
    - spare_m0_o21ai_1_11 sg13g2_o21ai_1 + PLACED ( 300000 307560 ) N ;
    - spare_m0_o21ai_1_12 sg13g2_o21ai_1 + PLACED ( 305000 307560 ) N ;
    - spare_m0_tie_low_46 sg13g2_tielo + PLACED ( 310000 307560 ) N ;
    - spare_m0_o21ai_1_13 sg13g2_o21ai_1 + PLACED ( 285000 292440 ) N ;
    - spare_m0_o21ai_1_14 sg13g2_o21ai_1 + PLACED ( 290000 292440 ) N ;
    - spare_m0_tie_low_47 sg13g2_tielo + PLACED ( 295000 292440 ) N ;
    - spare_m0_o21ai_1_15 sg13g2_o21ai_1 + PLACED ( 300000 292440 ) N ;
    - spare_m0_o21ai_1_16 sg13g2_o21ai_1 + PLACED ( 305000 292440 ) N ;
    - spare_m0_tie_low_48 sg13g2_tielo + PLACED ( 310000 292440 ) N ;
    - spare_m0_o21ai_1_17 sg13g2_o21ai_1 + PLACED ( 285000 296220 ) N ;
    - spare_m0_o21ai_1_18 sg13g2_o21ai_1 + PLACED ( 290000 296220 ) N ;
    - spare_m0_tie_low_49 sg13g2_tielo + PLACED ( 295000 296220 ) N ;
    - spare_m0_o21ai_1_19 sg13g2_o21ai_1 + PLACED ( 300000 296220 ) N ;
    - spare_m0_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 305000 296220 ) N ;
    - spare_m0_tie_low_50 sg13g2_tielo + PLACED ( 310000 296220 ) N ;
    - spare_m0_xnor2_1_1 sg13g2_xnor2_1 + PLACED ( 285000 300000 ) N ;
    - spare_m0_xnor2_1_2 sg13g2_xnor2_1 + PLACED ( 290000 300000 ) N ;
    - spare_m0_xnor2_1_3 sg13g2_xnor2_1 + PLACED ( 295000 300000 ) N ;
    - spare_m0_tie_low_51 sg13g2_tielo + PLACED ( 300000 300000 ) N ;
    - spare_m0_xnor2_1_4 sg13g2_xnor2_1 + PLACED ( 305000 300000 ) N ;
    - spare_m0_xnor2_1_5 sg13g2_xnor2_1 + PLACED ( 310000 300000 ) N ;
    - spare_m0_xnor2_1_6 sg13g2_xnor2_1 + PLACED ( 285000 303780 ) N ;
    - spare_m0_tie_low_52 sg13g2_tielo + PLACED ( 290000 303780 ) N ;
    - spare_m0_xnor2_1_7 sg13g2_xnor2_1 + PLACED ( 295000 303780 ) N ;
    - spare_m0_xnor2_1_8 sg13g2_xnor2_1 + PLACED ( 300000 303780 ) N ;
    - spare_m0_xnor2_1_9 sg13g2_xnor2_1 + PLACED ( 305000 303780 ) N ;
    - spare_m0_tie_low_53 sg13g2_tielo + PLACED ( 310000 303780 ) N ;
    - spare_m0_mux2_2_0 sg13g2_mux2_2 + PLACED ( 285000 307560 ) N ;
    - spare_m0_mux2_2_1 sg13g2_mux2_2 + PLACED ( 290000 307560 ) N ;
    - spare_m0_tie_low_54 sg13g2_tielo + PLACED ( 295000 307560 ) N ;
    - spare_m0_mux2_2_2 sg13g2_mux2_2 + PLACED ( 300000 307560 ) N ;
    - spare_m0_mux2_2_3 sg13g2_mux2_2 + PLACED ( 305000 307560 ) N ;
    - spare_m0_tie_low_55 sg13g2_tielo + PLACED ( 310000 307560 ) N ;
    - spare_m0_buf_8_0 sg13g2_buf_8 + PLACED ( 285000 292440 ) N ;
    - spare_m0_buf_8_1 sg13g2_buf_8 + PLACED ( 290000 292440 ) N ;
    - spare_m0_buf_8_2 sg13g2_buf_8 + PLACED ( 295000 292440 ) N ;
    - spare_m0_buf_8_3 sg13g2_buf_8 + PLACED ( 300000 292440 ) N ;
    - spare_m0_buf_8_4 sg13g2_buf_8 + PLACED ( 305000 292440 ) N ;
    - spare_m0_tie_low_56 sg13g2_tielo + PLACED ( 310000 292440 ) N ;
    - spare_m0_buf_8_5 sg13g2_buf_8 + PLACED ( 285000 296220 ) N ;
    - spare_m0_buf_8_6 sg13g2_buf_8 + PLACED ( 290000 296220 ) N ;
    - spare_m0_buf_8_7 sg13g2_buf_8 + PLACED ( 295000 296220 ) N ;
    - spare_m0_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 300000 296220 ) N ;
    - spare_m0_dlygate4sd3_1_1 sg13g2_dlygate4sd3_1 + PLACED ( 305000 296220 ) N ;
    - spare_m0_dlygate4sd3_1_2 sg13g2_dlygate4sd3_1 + PLACED ( 310000 296220 ) N ;
    - spare_m0_tie_low_57 sg13g2_tielo + PLACED ( 285000 300000 ) N ;
    - spare_m0_dlygate4sd3_1_3 sg13g2_dlygate4sd3_1 + PLACED ( 290000 300000 ) N ;
    - spare_m0_antennanp_0 sg13g2_antennanp + PLACED ( 295000 300000 ) N ;
    - spare_m0_antennanp_1 sg13g2_antennanp + PLACED ( 300000 300000 ) N ;
    - spare_m0_antennanp_2 sg13g2_antennanp + PLACED ( 305000 300000 ) N ;
    - spare_m0_antennanp_3 sg13g2_antennanp + PLACED ( 310000 300000 ) N ;
    - spare_m0_antennanp_4 sg13g2_antennanp + PLACED ( 285000 303780 ) N ;
    - spare_m0_antennanp_5 sg13g2_antennanp + PLACED ( 290000 303780 ) N ;
    - spare_m0_antennanp_6 sg13g2_antennanp + PLACED ( 295000 303780 ) N ;
    - spare_m0_antennanp_7 sg13g2_antennanp + PLACED ( 300000 303780 ) N ;
    - spare_s0_buf_8_0 sg13g2_buf_8 + PLACED ( 435000 292440 ) N ;
    - spare_s0_tie_low_0 sg13g2_tielo + PLACED ( 440000 292440 ) N ;
    - spare_s0_antennanp_0 sg13g2_antennanp + PLACED ( 445000 292440 ) N ;
    - spare_g000_inv_2_0 sg13g2_inv_2 + PLACED ( 585000 292440 ) N ;
    - spare_g000_tie_low_0 sg13g2_tielo + PLACED ( 590000 292440 ) N ;
    - spare_g000_inv_2_1 sg13g2_inv_2 + PLACED ( 595000 292440 ) N ;
    - spare_g000_nand2_2_0 sg13g2_nand2_2 + PLACED ( 600000 292440 ) N ;
    - spare_g000_nand2_2_1 sg13g2_nand2_2 + PLACED ( 605000 292440 ) N ;
    - spare_g000_nor2_2_0 sg13g2_nor2_2 + PLACED ( 610000 292440 ) N ;
    - spare_g000_tie_low_1 sg13g2_tielo + PLACED ( 585000 296220 ) N ;
    - spare_g000_nor2_2_1 sg13g2_nor2_2 + PLACED ( 590000 296220 ) N ;
    - spare_g000_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 595000 296220 ) N ;
    - spare_g000_tie_low_2 sg13g2_tielo + PLACED ( 600000 296220 ) N ;
    - spare_g000_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 605000 296220 ) N ;
    - spare_g000_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 610000 296220 ) N ;
    - spare_g000_mux2_2_0 sg13g2_mux2_2 + PLACED ( 585000 300000 ) N ;
    - spare_g000_tie_low_3 sg13g2_tielo + PLACED ( 590000 300000 ) N ;
    - spare_g000_mux2_2_1 sg13g2_mux2_2 + PLACED ( 595000 300000 ) N ;
    - spare_g000_buf_8_0 sg13g2_buf_8 + PLACED ( 600000 300000 ) N ;
    - spare_g000_tie_low_4 sg13g2_tielo + PLACED ( 605000 300000 ) N ;
    - spare_g000_dlygate4sd1_1_0 sg13g2_dlygate4sd1_1 + PLACED ( 610000 300000 ) N ;
    - spare_g000_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 585000 303780 ) N ;
    - spare_g000_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 590000 303780 ) N ;
    - spare_g000_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 595000 303780 ) N ;
    - spare_g000_antennanp_0 sg13g2_antennanp + PLACED ( 600000 303780 ) N ;
    - spare_g000_antennanp_1 sg13g2_antennanp + PLACED ( 605000 303780 ) N ;
    - spare_g001_inv_2_0 sg13g2_inv_2 + PLACED ( 885000 292440 ) N ;
    - spare_g001_tie_low_0 sg13g2_tielo + PLACED ( 890000 292440 ) N ;
    - spare_g001_inv_2_1 sg13g2_inv_2 + PLACED ( 895000 292440 ) N ;
    - spare_g001_nand2_2_0 sg13g2_nand2_2 + PLACED ( 900000 292440 ) N ;
    - spare_g001_nand2_2_1 sg13g2_nand2_2 + PLACED ( 905000 292440 ) N ;
    - spare_g001_nor2_2_0 sg13g2_nor2_2 + PLACED ( 910000 292440 ) N ;
    - spare_g001_tie_low_1 sg13g2_tielo + PLACED ( 885000 296220 ) N ;
    - spare_g001_nor2_2_1 sg13g2_nor2_2 + PLACED ( 890000 296220 ) N ;
    - spare_g001_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 895000 296220 ) N ;
    - spare_g001_tie_low_2 sg13g2_tielo + PLACED ( 900000 296220 ) N ;
    - spare_g001_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 905000 296220 ) N ;
    - spare_g001_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 910000 296220 ) N ;
    - spare_g001_mux2_2_0 sg13g2_mux2_2 + PLACED ( 885000 300000 ) N ;
    - spare_g001_tie_low_3 sg13g2_tielo + PLACED ( 890000 300000 ) N ;
    - spare_g001_mux2_2_1 sg13g2_mux2_2 + PLACED ( 895000 300000 ) N ;
    - spare_g001_buf_8_0 sg13g2_buf_8 + PLACED ( 900000 300000 ) N ;
    - spare_g001_tie_low_4 sg13g2_tielo + PLACED ( 905000 300000 ) N ;
    - spare_g001_dlygate4sd1_1_0 sg13g2_dlygate4sd1_1 + PLACED ( 910000 300000 ) N ;
    - spare_g001_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 885000 303780 ) N ;
    - spare_g001_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 890000 303780 ) N ;
    - spare_g001_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 895000 303780 ) N ;
    - spare_g001_antennanp_0 sg13g2_antennanp + PLACED ( 900000 303780 ) N ;
    - spare_g001_antennanp_1 sg13g2_antennanp + PLACED ( 905000 303780 ) N ;
    - spare_g000_tie_high_0 sg13g2_tiehi + PLACED ( 600000 300000 ) N ;
    - rebuffer7 sg13g2_buf_2 + PLACED ( 910000 300000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 87 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_meter.first_reg CLK ) ( u_meter.last_reg CLK ) ( spare_g000_sdfrbpq_1_0 CLK ) ( spare_g000_sdfrbpq_1_1 CLK ) ( spare_g001_sdfrbpq_1_0 CLK ) ( spare_g001_sdfrbpq_1_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buffer X ) ( u_meter.first_reg SCE ) ( u_meter.last_reg SCE ) ( spare_g000_sdfrbpq_1_0 SCE ) ( spare_g000_sdfrbpq_1_1 SCE ) ( spare_g001_sdfrbpq_1_0 SCE ) ( spare_g001_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - core_rst_n ( u_core_reset_sync.stages[1] Q ) ( reset_buffer A ) ( spare_g000_sdfrbpq_1_1 RESET_B ) ( spare_g001_sdfrbpq_1_0 RESET_B ) ( spare_g001_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
    - core_rst_n_buffered ( reset_buffer X ) ( u_meter.first_reg RESET_B ) ( u_meter.last_reg RESET_B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_meter.first_reg SCD ) + USE SIGNAL ;
    - u_meter.first_q ( u_meter.first_reg Q ) ( spare_g000_sdfrbpq_1_0 SCD ) ( spare_m0_nand2_2_0 B ) + USE SIGNAL ;
    - u_meter.last_q ( u_meter.last_reg Q ) ( u_meter.sum B ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - u_meter.sum_out ( u_meter.sum Y ) + USE SIGNAL ;
    - spare_m0_low_0 ( spare_m0_tie_low_0 L_LO ) ( spare_m0_inv_2_0 A ) ( spare_m0_inv_2_1 A ) ( spare_m0_inv_2_2 A ) ( spare_m0_inv_2_3 A ) ( spare_m0_inv_2_4 A ) ( spare_m0_inv_2_5 A ) + USE SIGNAL ;
    - spare_m0_low_1 ( spare_m0_tie_low_1 L_LO ) ( spare_m0_inv_2_6 A ) ( spare_m0_inv_2_7 A ) ( spare_m0_inv_2_8 A ) ( spare_m0_inv_2_9 A ) ( spare_m0_inv_2_10 A ) ( spare_m0_inv_2_11 A ) + USE SIGNAL ;
    - spare_m0_low_2 ( spare_m0_tie_low_2 L_LO ) ( spare_m0_inv_2_12 A ) ( spare_m0_inv_2_13 A ) ( spare_m0_inv_2_14 A ) ( spare_m0_inv_2_15 A ) ( spare_m0_inv_2_16 A ) ( spare_m0_inv_2_17 A ) + USE SIGNAL ;
    - spare_m0_low_3 ( spare_m0_tie_low_3 L_LO ) ( spare_m0_inv_2_18 A ) ( spare_m0_inv_2_19 A ) ( spare_m0_inv_2_20 A ) ( spare_m0_inv_2_21 A ) ( spare_m0_inv_2_22 A ) ( spare_m0_inv_2_23 A ) + USE SIGNAL ;
    - spare_m0_low_4 ( spare_m0_tie_low_4 L_LO ) ( spare_m0_inv_2_24 A ) ( spare_m0_inv_2_25 A ) ( spare_m0_inv_2_26 A ) ( spare_m0_inv_2_27 A ) ( spare_m0_inv_2_28 A ) ( spare_m0_inv_2_29 A ) + USE SIGNAL ;
    - spare_m0_low_5 ( spare_m0_tie_low_5 L_LO ) ( spare_m0_inv_2_30 A ) ( spare_m0_inv_2_31 A ) ( spare_m0_nand2_2_0 A ) ( spare_m0_nand2_2_1 A ) ( spare_m0_nand2_2_1 B ) + USE SIGNAL ;
    - spare_m0_low_6 ( spare_m0_tie_low_6 L_LO ) ( spare_m0_nand2_2_2 A ) ( spare_m0_nand2_2_2 B ) ( spare_m0_nand2_2_3 A ) ( spare_m0_nand2_2_3 B ) ( spare_m0_nand2_2_4 A ) ( spare_m0_nand2_2_4 B ) + USE SIGNAL ;
    - spare_m0_low_7 ( spare_m0_tie_low_7 L_LO ) ( spare_m0_nand2_2_5 A ) ( spare_m0_nand2_2_5 B ) ( spare_m0_nand2_2_6 A ) ( spare_m0_nand2_2_6 B ) ( spare_m0_nand2_2_7 A ) ( spare_m0_nand2_2_7 B ) + USE SIGNAL ;
    - spare_m0_low_8 ( spare_m0_tie_low_8 L_LO ) ( spare_m0_nand2_2_8 A ) ( spare_m0_nand2_2_8 B ) ( spare_m0_nand2_2_9 A ) ( spare_m0_nand2_2_9 B ) ( spare_m0_nand2_2_10 A ) ( spare_m0_nand2_2_10 B ) + USE SIGNAL ;
    - spare_m0_low_9 ( spare_m0_tie_low_9 L_LO ) ( spare_m0_nand2_2_11 A ) ( spare_m0_nand2_2_11 B ) ( spare_m0_nand2_2_12 A ) ( spare_m0_nand2_2_12 B ) ( spare_m0_nand2_2_13 A ) ( spare_m0_nand2_2_13 B ) + USE SIGNAL ;
    - spare_m0_low_10 ( spare_m0_tie_low_10 L_LO ) ( spare_m0_nand2_2_14 A ) ( spare_m0_nand2_2_14 B ) ( spare_m0_nand2_2_15 A ) ( spare_m0_nand2_2_15 B ) ( spare_m0_nand2_2_16 A ) ( spare_m0_nand2_2_16 B ) + USE SIGNAL ;
    - spare_m0_low_11 ( spare_m0_tie_low_11 L_LO ) ( spare_m0_nand2_2_17 A ) ( spare_m0_nand2_2_17 B ) ( spare_m0_nand2_2_18 A ) ( spare_m0_nand2_2_18 B ) ( spare_m0_nand2_2_19 A ) ( spare_m0_nand2_2_19 B ) + USE SIGNAL ;
    - spare_m0_low_12 ( spare_m0_tie_low_12 L_LO ) ( spare_m0_nand2_2_20 A ) ( spare_m0_nand2_2_20 B ) ( spare_m0_nand2_2_21 A ) ( spare_m0_nand2_2_21 B ) ( spare_m0_nand2_2_22 A ) ( spare_m0_nand2_2_22 B ) + USE SIGNAL ;
    - spare_m0_low_13 ( spare_m0_tie_low_13 L_LO ) ( spare_m0_nand2_2_23 A ) ( spare_m0_nand2_2_23 B ) ( spare_m0_nand2_2_24 A ) ( spare_m0_nand2_2_24 B ) ( spare_m0_nand2_2_25 A ) ( spare_m0_nand2_2_25 B ) + USE SIGNAL ;
    - spare_m0_low_14 ( spare_m0_tie_low_14 L_LO ) ( spare_m0_nand2_2_26 A ) ( spare_m0_nand2_2_26 B ) ( spare_m0_nand2_2_27 A ) ( spare_m0_nand2_2_27 B ) ( spare_m0_nand2_2_28 A ) ( spare_m0_nand2_2_28 B ) + USE SIGNAL ;
    - spare_m0_low_15 ( spare_m0_tie_low_15 L_LO ) ( spare_m0_nand2_2_29 A ) ( spare_m0_nand2_2_29 B ) ( spare_m0_nand2_2_30 A ) ( spare_m0_nand2_2_30 B ) ( spare_m0_nand2_2_31 A ) ( spare_m0_nand2_2_31 B ) + USE SIGNAL ;
    - spare_m0_low_16 ( spare_m0_tie_low_16 L_LO ) ( spare_m0_nand2_2_32 A ) ( spare_m0_nand2_2_32 B ) ( spare_m0_nand2_2_33 A ) ( spare_m0_nand2_2_33 B ) ( spare_m0_nand2_2_34 A ) ( spare_m0_nand2_2_34 B ) + USE SIGNAL ;
    - spare_m0_low_17 ( spare_m0_tie_low_17 L_LO ) ( spare_m0_nand2_2_35 A ) ( spare_m0_nand2_2_35 B ) ( spare_m0_nand2_2_36 A ) ( spare_m0_nand2_2_36 B ) ( spare_m0_nand2_2_37 A ) ( spare_m0_nand2_2_37 B ) + USE SIGNAL ;
    - spare_m0_low_18 ( spare_m0_tie_low_18 L_LO ) ( spare_m0_nand2_2_38 A ) ( spare_m0_nand2_2_38 B ) ( spare_m0_nand2_2_39 A ) ( spare_m0_nand2_2_39 B ) ( spare_m0_nor2_2_0 A ) ( spare_m0_nor2_2_0 B ) + USE SIGNAL ;
    - spare_m0_low_19 ( spare_m0_tie_low_19 L_LO ) ( spare_m0_nor2_2_1 A ) ( spare_m0_nor2_2_1 B ) ( spare_m0_nor2_2_2 A ) ( spare_m0_nor2_2_2 B ) ( spare_m0_nor2_2_3 A ) ( spare_m0_nor2_2_3 B ) + USE SIGNAL ;
    - spare_m0_low_20 ( spare_m0_tie_low_20 L_LO ) ( spare_m0_nor2_2_4 A ) ( spare_m0_nor2_2_4 B ) ( spare_m0_nor2_2_5 A ) ( spare_m0_nor2_2_5 B ) ( spare_m0_nor2_2_6 A ) ( spare_m0_nor2_2_6 B ) + USE SIGNAL ;
    - spare_m0_low_21 ( spare_m0_tie_low_21 L_LO ) ( spare_m0_nor2_2_7 A ) ( spare_m0_nor2_2_7 B ) ( spare_m0_nor2_2_8 A ) ( spare_m0_nor2_2_8 B ) ( spare_m0_nor2_2_9 A ) ( spare_m0_nor2_2_9 B ) + USE SIGNAL ;
    - spare_m0_low_22 ( spare_m0_tie_low_22 L_LO ) ( spare_m0_nor2_2_10 A ) ( spare_m0_nor2_2_10 B ) ( spare_m0_nor2_2_11 A ) ( spare_m0_nor2_2_11 B ) ( spare_m0_nor2_2_12 A ) ( spare_m0_nor2_2_12 B ) + USE SIGNAL ;
    - spare_m0_low_23 ( spare_m0_tie_low_23 L_LO ) ( spare_m0_nor2_2_13 A ) ( spare_m0_nor2_2_13 B ) ( spare_m0_nor2_2_14 A ) ( spare_m0_nor2_2_14 B ) ( spare_m0_nor2_2_15 A ) ( spare_m0_nor2_2_15 B ) + USE SIGNAL ;
    - spare_m0_low_24 ( spare_m0_tie_low_24 L_LO ) ( spare_m0_a21oi_1_0 A1 ) ( spare_m0_a21oi_1_0 A2 ) ( spare_m0_a21oi_1_0 B1 ) ( spare_m0_a21oi_1_1 A1 ) ( spare_m0_a21oi_1_1 A2 ) ( spare_m0_a21oi_1_1 B1 ) + USE SIGNAL ;
    - spare_m0_low_25 ( spare_m0_tie_low_25 L_LO ) ( spare_m0_a21oi_1_2 A1 ) ( spare_m0_a21oi_1_2 A2 ) ( spare_m0_a21oi_1_2 B1 ) ( spare_m0_a21oi_1_3 A1 ) ( spare_m0_a21oi_1_3 A2 ) ( spare_m0_a21oi_1_3 B1 ) + USE SIGNAL ;
    - spare_m0_low_26 ( spare_m0_tie_low_26 L_LO ) ( spare_m0_a21oi_1_4 A1 ) ( spare_m0_a21oi_1_4 A2 ) ( spare_m0_a21oi_1_4 B1 ) ( spare_m0_a21oi_1_5 A1 ) ( spare_m0_a21oi_1_5 A2 ) ( spare_m0_a21oi_1_5 B1 ) + USE SIGNAL ;
    - spare_m0_low_27 ( spare_m0_tie_low_27 L_LO ) ( spare_m0_a21oi_1_6 A1 ) ( spare_m0_a21oi_1_6 A2 ) ( spare_m0_a21oi_1_6 B1 ) ( spare_m0_a21oi_1_7 A1 ) ( spare_m0_a21oi_1_7 A2 ) ( spare_m0_a21oi_1_7 B1 ) + USE SIGNAL ;
    - spare_m0_low_28 ( spare_m0_tie_low_28 L_LO ) ( spare_m0_a21oi_1_8 A1 ) ( spare_m0_a21oi_1_8 A2 ) ( spare_m0_a21oi_1_8 B1 ) ( spare_m0_a21oi_1_9 A1 ) ( spare_m0_a21oi_1_9 A2 ) ( spare_m0_a21oi_1_9 B1 ) + USE SIGNAL ;
    - spare_m0_low_29 ( spare_m0_tie_low_29 L_LO ) ( spare_m0_a21oi_1_10 A1 ) ( spare_m0_a21oi_1_10 A2 ) ( spare_m0_a21oi_1_10 B1 ) ( spare_m0_a21oi_1_11 A1 ) ( spare_m0_a21oi_1_11 A2 ) ( spare_m0_a21oi_1_11 B1 ) + USE SIGNAL ;
    - spare_m0_low_30 ( spare_m0_tie_low_30 L_LO ) ( spare_m0_a21oi_1_12 A1 ) ( spare_m0_a21oi_1_12 A2 ) ( spare_m0_a21oi_1_12 B1 ) ( spare_m0_a21oi_1_13 A1 ) ( spare_m0_a21oi_1_13 A2 ) ( spare_m0_a21oi_1_13 B1 ) + USE SIGNAL ;
    - spare_m0_low_31 ( spare_m0_tie_low_31 L_LO ) ( spare_m0_a21oi_1_14 A1 ) ( spare_m0_a21oi_1_14 A2 ) ( spare_m0_a21oi_1_14 B1 ) ( spare_m0_a21oi_1_15 A1 ) ( spare_m0_a21oi_1_15 A2 ) ( spare_m0_a21oi_1_15 B1 ) + USE SIGNAL ;
    - spare_m0_low_32 ( spare_m0_tie_low_32 L_LO ) ( spare_m0_a21oi_1_16 A1 ) ( spare_m0_a21oi_1_16 A2 ) ( spare_m0_a21oi_1_16 B1 ) ( spare_m0_a21oi_1_17 A1 ) ( spare_m0_a21oi_1_17 A2 ) ( spare_m0_a21oi_1_17 B1 ) + USE SIGNAL ;
    - spare_m0_low_33 ( spare_m0_tie_low_33 L_LO ) ( spare_m0_a21oi_1_18 A1 ) ( spare_m0_a21oi_1_18 A2 ) ( spare_m0_a21oi_1_18 B1 ) ( spare_m0_a21oi_1_19 A1 ) ( spare_m0_a21oi_1_19 A2 ) ( spare_m0_a21oi_1_19 B1 ) + USE SIGNAL ;
    - spare_m0_low_34 ( spare_m0_tie_low_34 L_LO ) ( spare_m0_a21oi_1_20 A1 ) ( spare_m0_a21oi_1_20 A2 ) ( spare_m0_a21oi_1_20 B1 ) ( spare_m0_a21oi_1_21 A1 ) ( spare_m0_a21oi_1_21 A2 ) ( spare_m0_a21oi_1_21 B1 ) + USE SIGNAL ;
    - spare_m0_low_35 ( spare_m0_tie_low_35 L_LO ) ( spare_m0_a21oi_1_22 A1 ) ( spare_m0_a21oi_1_22 A2 ) ( spare_m0_a21oi_1_22 B1 ) ( spare_m0_a21oi_1_23 A1 ) ( spare_m0_a21oi_1_23 A2 ) ( spare_m0_a21oi_1_23 B1 ) + USE SIGNAL ;
    - spare_m0_low_36 ( spare_m0_tie_low_36 L_LO ) ( spare_m0_a21oi_1_24 A1 ) ( spare_m0_a21oi_1_24 A2 ) ( spare_m0_a21oi_1_24 B1 ) ( spare_m0_a21oi_1_25 A1 ) ( spare_m0_a21oi_1_25 A2 ) ( spare_m0_a21oi_1_25 B1 ) + USE SIGNAL ;
    - spare_m0_low_37 ( spare_m0_tie_low_37 L_LO ) ( spare_m0_a21oi_1_26 A1 ) ( spare_m0_a21oi_1_26 A2 ) ( spare_m0_a21oi_1_26 B1 ) ( spare_m0_a21oi_1_27 A1 ) ( spare_m0_a21oi_1_27 A2 ) ( spare_m0_a21oi_1_27 B1 ) + USE SIGNAL ;
    - spare_m0_low_38 ( spare_m0_tie_low_38 L_LO ) ( spare_m0_a21oi_1_28 A1 ) ( spare_m0_a21oi_1_28 A2 ) ( spare_m0_a21oi_1_28 B1 ) ( spare_m0_a21oi_1_29 A1 ) ( spare_m0_a21oi_1_29 A2 ) ( spare_m0_a21oi_1_29 B1 ) + USE SIGNAL ;
    - spare_m0_low_39 ( spare_m0_tie_low_39 L_LO ) ( spare_m0_a21oi_1_30 A1 ) ( spare_m0_a21oi_1_30 A2 ) ( spare_m0_a21oi_1_30 B1 ) ( spare_m0_a21oi_1_31 A1 ) ( spare_m0_a21oi_1_31 A2 ) ( spare_m0_a21oi_1_31 B1 ) + USE SIGNAL ;
    - spare_m0_low_40 ( spare_m0_tie_low_40 L_LO ) ( spare_m0_o21ai_1_0 B1 ) ( spare_m0_o21ai_1_0 A1 ) ( spare_m0_o21ai_1_0 A2 ) ( spare_m0_o21ai_1_1 B1 ) ( spare_m0_o21ai_1_1 A1 ) ( spare_m0_o21ai_1_1 A2 ) + USE SIGNAL ;
    - spare_m0_low_41 ( spare_m0_tie_low_41 L_LO ) ( spare_m0_o21ai_1_2 B1 ) ( spare_m0_o21ai_1_2 A1 ) ( spare_m0_o21ai_1_2 A2 ) ( spare_m0_o21ai_1_3 B1 ) ( spare_m0_o21ai_1_3 A1 ) ( spare_m0_o21ai_1_3 A2 ) + USE SIGNAL ;
    - spare_m0_low_42 ( spare_m0_tie_low_42 L_LO ) ( spare_m0_o21ai_1_4 B1 ) ( spare_m0_o21ai_1_4 A1 ) ( spare_m0_o21ai_1_4 A2 ) ( spare_m0_o21ai_1_5 B1 ) ( spare_m0_o21ai_1_5 A1 ) ( spare_m0_o21ai_1_5 A2 ) + USE SIGNAL ;
    - spare_m0_low_43 ( spare_m0_tie_low_43 L_LO ) ( spare_m0_o21ai_1_6 B1 ) ( spare_m0_o21ai_1_6 A1 ) ( spare_m0_o21ai_1_6 A2 ) ( spare_m0_o21ai_1_7 B1 ) ( spare_m0_o21ai_1_7 A1 ) ( spare_m0_o21ai_1_7 A2 ) + USE SIGNAL ;
    - spare_m0_low_44 ( spare_m0_tie_low_44 L_LO ) ( spare_m0_o21ai_1_8 B1 ) ( spare_m0_o21ai_1_8 A1 ) ( spare_m0_o21ai_1_8 A2 ) ( spare_m0_o21ai_1_9 B1 ) ( spare_m0_o21ai_1_9 A1 ) ( spare_m0_o21ai_1_9 A2 ) + USE SIGNAL ;
    - spare_m0_low_45 ( spare_m0_tie_low_45 L_LO ) ( spare_m0_o21ai_1_10 B1 ) ( spare_m0_o21ai_1_10 A1 ) ( spare_m0_o21ai_1_10 A2 ) ( spare_m0_o21ai_1_11 B1 ) ( spare_m0_o21ai_1_11 A1 ) ( spare_m0_o21ai_1_11 A2 ) + USE SIGNAL ;
    - spare_m0_low_46 ( spare_m0_tie_low_46 L_LO ) ( spare_m0_o21ai_1_12 B1 ) ( spare_m0_o21ai_1_12 A1 ) ( spare_m0_o21ai_1_12 A2 ) ( spare_m0_o21ai_1_13 B1 ) ( spare_m0_o21ai_1_13 A1 ) ( spare_m0_o21ai_1_13 A2 ) + USE SIGNAL ;
    - spare_m0_low_47 ( spare_m0_tie_low_47 L_LO ) ( spare_m0_o21ai_1_14 B1 ) ( spare_m0_o21ai_1_14 A1 ) ( spare_m0_o21ai_1_14 A2 ) ( spare_m0_o21ai_1_15 B1 ) ( spare_m0_o21ai_1_15 A1 ) ( spare_m0_o21ai_1_15 A2 ) + USE SIGNAL ;
    - spare_m0_low_48 ( spare_m0_tie_low_48 L_LO ) ( spare_m0_o21ai_1_16 B1 ) ( spare_m0_o21ai_1_16 A1 ) ( spare_m0_o21ai_1_16 A2 ) ( spare_m0_o21ai_1_17 B1 ) ( spare_m0_o21ai_1_17 A1 ) ( spare_m0_o21ai_1_17 A2 ) + USE SIGNAL ;
    - spare_m0_low_49 ( spare_m0_tie_low_49 L_LO ) ( spare_m0_o21ai_1_18 B1 ) ( spare_m0_o21ai_1_18 A1 ) ( spare_m0_o21ai_1_18 A2 ) ( spare_m0_o21ai_1_19 B1 ) ( spare_m0_o21ai_1_19 A1 ) ( spare_m0_o21ai_1_19 A2 ) + USE SIGNAL ;
    - spare_m0_low_50 ( spare_m0_tie_low_50 L_LO ) ( spare_m0_xnor2_1_0 A ) ( spare_m0_xnor2_1_0 B ) ( spare_m0_xnor2_1_1 A ) ( spare_m0_xnor2_1_1 B ) ( spare_m0_xnor2_1_2 A ) ( spare_m0_xnor2_1_2 B ) + USE SIGNAL ;
    - spare_m0_low_51 ( spare_m0_tie_low_51 L_LO ) ( spare_m0_xnor2_1_3 A ) ( spare_m0_xnor2_1_3 B ) ( spare_m0_xnor2_1_4 A ) ( spare_m0_xnor2_1_4 B ) ( spare_m0_xnor2_1_5 A ) ( spare_m0_xnor2_1_5 B ) + USE SIGNAL ;
    - spare_m0_low_52 ( spare_m0_tie_low_52 L_LO ) ( spare_m0_xnor2_1_6 A ) ( spare_m0_xnor2_1_6 B ) ( spare_m0_xnor2_1_7 A ) ( spare_m0_xnor2_1_7 B ) ( spare_m0_xnor2_1_8 A ) ( spare_m0_xnor2_1_8 B ) + USE SIGNAL ;
    - spare_m0_low_53 ( spare_m0_tie_low_53 L_LO ) ( spare_m0_xnor2_1_9 A ) ( spare_m0_xnor2_1_9 B ) ( spare_m0_mux2_2_0 A0 ) ( spare_m0_mux2_2_0 A1 ) ( spare_m0_mux2_2_0 S ) ( spare_m0_mux2_2_1 A0 ) + USE SIGNAL ;
    - spare_m0_low_54 ( spare_m0_tie_low_54 L_LO ) ( spare_m0_mux2_2_1 A1 ) ( spare_m0_mux2_2_1 S ) ( spare_m0_mux2_2_2 A0 ) ( spare_m0_mux2_2_2 A1 ) ( spare_m0_mux2_2_2 S ) ( spare_m0_mux2_2_3 A0 ) + USE SIGNAL ;
    - spare_m0_low_55 ( spare_m0_tie_low_55 L_LO ) ( spare_m0_mux2_2_3 A1 ) ( spare_m0_mux2_2_3 S ) ( spare_m0_buf_8_0 A ) ( spare_m0_buf_8_1 A ) ( spare_m0_buf_8_2 A ) ( spare_m0_buf_8_3 A ) + USE SIGNAL ;
    - spare_m0_low_56 ( spare_m0_tie_low_56 L_LO ) ( spare_m0_buf_8_4 A ) ( spare_m0_buf_8_5 A ) ( spare_m0_buf_8_6 A ) ( spare_m0_buf_8_7 A ) ( spare_m0_dlygate4sd3_1_0 A ) ( spare_m0_dlygate4sd3_1_1 A ) + USE SIGNAL ;
    - spare_m0_low_57 ( spare_m0_tie_low_57 L_LO ) ( spare_m0_dlygate4sd3_1_2 A ) ( spare_m0_dlygate4sd3_1_3 A ) + USE SIGNAL ;
    - spare_s0_low_0 ( spare_s0_tie_low_0 L_LO ) ( spare_s0_buf_8_0 A ) + USE SIGNAL ;
    - spare_g000_low_0 ( spare_g000_tie_low_0 L_LO ) ( spare_g000_inv_2_0 A ) ( spare_g000_nand2_2_0 A ) ( spare_g000_nand2_2_0 B ) ( spare_g000_nand2_2_1 A ) ( spare_g000_nand2_2_1 B ) + USE SIGNAL ;
    - spare_g000_low_1 ( spare_g000_tie_low_1 L_LO ) ( spare_g000_nor2_2_0 A ) ( spare_g000_nor2_2_0 B ) ( spare_g000_nor2_2_1 B ) ( spare_g000_a21oi_1_0 A1 ) ( spare_g000_a21oi_1_0 A2 ) + USE SIGNAL ;
    - spare_g000_low_2 ( spare_g000_tie_low_2 L_LO ) ( spare_g000_a21oi_1_0 B1 ) ( spare_g000_o21ai_1_0 B1 ) ( spare_g000_o21ai_1_0 A1 ) ( spare_g000_o21ai_1_0 A2 ) ( spare_g000_xnor2_1_0 A ) ( spare_g000_xnor2_1_0 B ) + USE SIGNAL ;
    - spare_g000_low_3 ( spare_g000_tie_low_3 L_LO ) ( spare_g000_mux2_2_0 A0 ) ( spare_g000_mux2_2_0 A1 ) ( spare_g000_mux2_2_0 S ) ( spare_g000_mux2_2_1 A0 ) ( spare_g000_mux2_2_1 A1 ) ( spare_g000_mux2_2_1 S ) + USE SIGNAL ;
    - spare_g000_low_4 ( spare_g000_tie_low_4 L_LO ) ( spare_g000_buf_8_0 A ) ( spare_g000_dlygate4sd1_1_0 A ) ( spare_g000_dlygate4sd3_1_0 A ) ( spare_g000_sdfrbpq_1_0 D ) ( spare_g000_sdfrbpq_1_1 D ) + USE SIGNAL ;
    - spare_g000_sdfrbpq_1_0_Q ( spare_g000_sdfrbpq_1_0 Q ) ( spare_g000_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - spare_g000_chain ( spare_g000_sdfrbpq_1_1 Q ) ( spare_g001_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_g001_low_0 ( spare_g001_tie_low_0 L_LO ) ( spare_g001_inv_2_0 A ) ( spare_g001_inv_2_1 A ) ( spare_g001_nand2_2_0 A ) ( spare_g001_nand2_2_0 B ) ( spare_g001_nand2_2_1 A ) ( spare_g001_nand2_2_1 B ) + USE SIGNAL ;
    - spare_g001_low_1 ( spare_g001_tie_low_1 L_LO ) ( spare_g001_nor2_2_0 A ) ( spare_g001_nor2_2_0 B ) ( spare_g001_nor2_2_1 A ) ( spare_g001_nor2_2_1 B ) ( spare_g001_a21oi_1_0 A1 ) ( spare_g001_a21oi_1_0 A2 ) + USE SIGNAL ;
    - spare_g001_low_2 ( spare_g001_tie_low_2 L_LO ) ( spare_g001_a21oi_1_0 B1 ) ( spare_g001_o21ai_1_0 B1 ) ( spare_g001_o21ai_1_0 A1 ) ( spare_g001_o21ai_1_0 A2 ) ( spare_g001_xnor2_1_0 A ) ( spare_g001_xnor2_1_0 B ) + USE SIGNAL ;
    - spare_g001_low_3 ( spare_g001_tie_low_3 L_LO ) ( spare_g001_mux2_2_0 A0 ) ( spare_g001_mux2_2_0 A1 ) ( spare_g001_mux2_2_0 S ) ( spare_g001_mux2_2_1 A0 ) ( spare_g001_mux2_2_1 A1 ) ( spare_g001_mux2_2_1 S ) + USE SIGNAL ;
    - spare_g001_low_4 ( spare_g001_tie_low_4 L_LO ) ( spare_g001_buf_8_0 A ) ( spare_g001_dlygate4sd1_1_0 A ) ( spare_g001_dlygate4sd3_1_0 A ) ( spare_g001_sdfrbpq_1_0 D ) ( spare_g001_sdfrbpq_1_1 D ) ( rebuffer7 A ) + USE SIGNAL ;
    - spare_g001_sdfrbpq_1_0_Q ( spare_g001_sdfrbpq_1_0 Q ) ( spare_g001_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - spare_g001_chain ( spare_g001_sdfrbpq_1_1 Q ) ( u_meter.last_reg SCD ) + USE SIGNAL ;
    - spare_g000_high_0 ( spare_g000_tie_high_0 L_HI ) ( spare_g000_nor2_2_1 A ) ( spare_g000_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - u_meter.spare_driven ( u_meter.sum A ) ( spare_g000_buf_8_0 X ) + USE SIGNAL ;
    - net7 ( rebuffer7 X ) + USE SIGNAL ;
END NETS
END DESIGN
