# ======================================================================
# rse_bad.def  small core filled to about 75%
# ======================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59520 30240 ) ;
ROW ROW_0 CoreSite 5760 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5760 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5760 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5760 15120 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5760 18900 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5760 22680 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 42 ;
- flop_1 sg13g2_sdfrbpq_1 + PLACED ( 5760 3780 ) N ;
- flop_2 sg13g2_sdfrbpq_1 + PLACED ( 22560 3780 ) N ;
- buf_1 sg13g2_buf_1 + PLACED ( 39360 3780 ) N ;
- buf_2 sg13g2_buf_1 + PLACED ( 41280 3780 ) N ;
- flop_3 sg13g2_sdfrbpq_1 + PLACED ( 5760 7560 ) FS ;
- flop_4 sg13g2_sdfrbpq_1 + PLACED ( 22560 7560 ) FS ;
- inv_1 sg13g2_inv_1 + PLACED ( 39360 7560 ) FS ;
- inv_2 sg13g2_inv_1 + PLACED ( 40800 7560 ) FS ;
- flop_5 sg13g2_sdfrbpq_1 + PLACED ( 5760 11340 ) N ;
- gate_1 sg13g2_slgcp_1 + PLACED ( 22560 11340 ) N ;
- nand_1 sg13g2_nand2_1 + PLACED ( 30720 11340 ) N ;
- nand_2 sg13g2_nand2_1 + PLACED ( 32640 11340 ) N ;
- nand_3 sg13g2_nand2_1 + PLACED ( 34560 11340 ) N ;
- tie_1 sg13g2_tiehi + PLACED ( 36480 11340 ) N ;
- tie_2 sg13g2_tiehi + PLACED ( 38400 11340 ) N ;
- flop_6 sg13g2_sdfrbpq_1 + PLACED ( 5760 15120 ) FS ;
- flop_7 sg13g2_sdfrbpq_1 + PLACED ( 22560 15120 ) FS ;
- aoi_1 sg13g2_a21oi_1 + PLACED ( 39360 15120 ) FS ;
- aoi_2 sg13g2_a21oi_1 + PLACED ( 41760 15120 ) FS ;
- aoi_3 sg13g2_a21oi_1 + PLACED ( 44160 15120 ) FS ;
- aoi_4 sg13g2_a21oi_1 + PLACED ( 5760 18900 ) N ;
- aoi_5 sg13g2_a21oi_1 + PLACED ( 8160 18900 ) N ;
- aoi_6 sg13g2_a21oi_1 + PLACED ( 10560 18900 ) N ;
- aoi_7 sg13g2_a21oi_1 + PLACED ( 12960 18900 ) N ;
- aoi_8 sg13g2_a21oi_1 + PLACED ( 15360 18900 ) N ;
- aoi_9 sg13g2_a21oi_1 + PLACED ( 17760 18900 ) N ;
- nand_4 sg13g2_nand2_1 + PLACED ( 20160 18900 ) N ;
- nand_5 sg13g2_nand2_1 + PLACED ( 22080 18900 ) N ;
- nand_6 sg13g2_nand2_1 + PLACED ( 24000 18900 ) N ;
- nand_7 sg13g2_nand2_1 + PLACED ( 25920 18900 ) N ;
- nand_8 sg13g2_nand2_1 + PLACED ( 27840 18900 ) N ;
- nand_9 sg13g2_nand2_1 + PLACED ( 29760 18900 ) N ;
- buf_3 sg13g2_buf_1 + PLACED ( 31680 18900 ) N ;
- buf_4 sg13g2_buf_1 + PLACED ( 33600 18900 ) N ;
- buf_5 sg13g2_buf_1 + PLACED ( 35520 18900 ) N ;
- buf_6 sg13g2_buf_1 + PLACED ( 37440 18900 ) N ;
- flop_8 sg13g2_sdfrbpq_1 + PLACED ( 5760 22680 ) FS ;
- flop_9 sg13g2_sdfrbpq_1 + PLACED ( 22560 22680 ) FS ;
- fill_1 sg13g2_fill_2 + PLACED ( 39360 22680 ) FS ;
- fill_2 sg13g2_fill_2 + PLACED ( 40320 22680 ) FS ;
- fill_3 sg13g2_fill_2 + PLACED ( 41280 22680 ) FS ;
- fill_4 sg13g2_fill_2 + PLACED ( 42240 22680 ) FS ;
END COMPONENTS
END DESIGN
