# ----------------------------------------------------------------------------
# tukuche.def : chip level with a statement no reader knows
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tukuche ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2532000 2532000 ) ;
ROW ROW_0 CoreSite 350400 351540 N DO 3813 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 350400 2177280 FS DO 3813 BY 1 STEP 480 0 ;
COMPONENTS 147 ;
    - u_adc adc_dual10 + FIXED ( 1055400 381780 ) N ;
    - u_hist0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1306800 1989720 ) N ;
    - u_hist1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1763760 1989720 ) N ;
    - u_hist2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1306800 1738380 ) FS ;
    - u_hist3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1763760 1738380 ) FS ;
    - u_search search + FIXED ( 430400 771540 ) N ;
    - u_channelizer.tap\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 570400 731540 ) N ;
    - u_channelizer.tap\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 590400 731540 ) N ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 770400 731540 ) N ;
    - u_channelizer.tap\[2\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 610400 731540 ) N ;
    - u_channelizer.tap\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 630400 731540 ) N ;
    - scan_lockup_1 sg13g2_dllrq_1 + PLACED ( 790400 731540 ) N ;
    - u_channelizer.tap\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 650400 731540 ) N ;
    - u_channelizer.tap\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 670400 731540 ) N ;
    - scan_lockup_2 sg13g2_dllrq_1 + PLACED ( 810400 731540 ) N ;
    - u_channelizer.tap\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 690400 731540 ) N ;
    - u_channelizer.tap\[7\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 710400 731540 ) N ;
    - scan_lockup_3 sg13g2_dllrq_1 + PLACED ( 830400 731540 ) N ;
    - _01234_ sg13g2_inv_1 + PLACED ( 970400 1871540 ) N ;
    - u_pad_n01 sg13g2_IOPadIn + FIXED ( 330000 2222000 ) FS ;
    - IO_BOND_u_pad_n01 bondpad_70x70 + FIXED ( 335000 2402000 ) FS ;
    - u_pad_n02 sg13g2_IOPadIn + FIXED ( 449000 2222000 ) FS ;
    - IO_BOND_u_pad_n02 bondpad_70x70 + FIXED ( 454000 2402000 ) FS ;
    - u_pad_n03 sg13g2_IOPadIn + FIXED ( 569000 2222000 ) FS ;
    - IO_BOND_u_pad_n03 bondpad_70x70 + FIXED ( 574000 2402000 ) FS ;
    - u_pad_n04 sg13g2_IOPadIn + FIXED ( 688000 2222000 ) FS ;
    - IO_BOND_u_pad_n04 bondpad_70x70 + FIXED ( 693000 2402000 ) FS ;
    - u_pad_n05 sg13g2_IOPadIn + FIXED ( 808000 2222000 ) FS ;
    - IO_BOND_u_pad_n05 bondpad_70x70 + FIXED ( 813000 2402000 ) FS ;
    - u_pad_n06 sg13g2_IOPadIn + FIXED ( 927000 2222000 ) FS ;
    - IO_BOND_u_pad_n06 bondpad_70x70 + FIXED ( 932000 2402000 ) FS ;
    - u_pad_n07 sg13g2_IOPadIn + FIXED ( 1047000 2222000 ) FS ;
    - IO_BOND_u_pad_n07 bondpad_70x70 + FIXED ( 1052000 2402000 ) FS ;
    - u_pad_n08 sg13g2_IOPadIn + FIXED ( 1166000 2222000 ) FS ;
    - IO_BOND_u_pad_n08 bondpad_70x70 + FIXED ( 1171000 2402000 ) FS ;
    - u_pad_n09 sg13g2_IOPadIn + FIXED ( 1286000 2222000 ) FS ;
    - IO_BOND_u_pad_n09 bondpad_70x70 + FIXED ( 1291000 2402000 ) FS ;
    - u_pad_n10 sg13g2_IOPadIn + FIXED ( 1405000 2222000 ) FS ;
    - IO_BOND_u_pad_n10 bondpad_70x70 + FIXED ( 1410000 2402000 ) FS ;
    - u_pad_n11 sg13g2_IOPadIn + FIXED ( 1525000 2222000 ) FS ;
    - IO_BOND_u_pad_n11 bondpad_70x70 + FIXED ( 1530000 2402000 ) FS ;
    - u_pad_n12 sg13g2_IOPadIn + FIXED ( 1644000 2222000 ) FS ;
    - IO_BOND_u_pad_n12 bondpad_70x70 + FIXED ( 1649000 2402000 ) FS ;
    - u_pad_n13 sg13g2_IOPadIn + FIXED ( 1764000 2222000 ) FS ;
    - IO_BOND_u_pad_n13 bondpad_70x70 + FIXED ( 1769000 2402000 ) FS ;
    - u_pad_n14 sg13g2_IOPadIn + FIXED ( 1883000 2222000 ) FS ;
    - IO_BOND_u_pad_n14 bondpad_70x70 + FIXED ( 1888000 2402000 ) FS ;
    - u_pad_n15 sg13g2_IOPadIn + FIXED ( 2003000 2222000 ) FS ;
    - IO_BOND_u_pad_n15 bondpad_70x70 + FIXED ( 2008000 2402000 ) FS ;
    - u_pad_n16 sg13g2_IOPadIn + FIXED ( 2122000 2222000 ) FS ;
    - IO_BOND_u_pad_n16 bondpad_70x70 + FIXED ( 2127000 2402000 ) FS ;
    - u_pad_e01 sg13g2_IOPadIn + FIXED ( 2222000 2122000 ) W ;
    - IO_BOND_u_pad_e01 bondpad_70x70 + FIXED ( 2402000 2127000 ) W ;
    - u_pad_e02 sg13g2_IOPadIn + FIXED ( 2222000 2003000 ) W ;
    - IO_BOND_u_pad_e02 bondpad_70x70 + FIXED ( 2402000 2008000 ) W ;
    - u_pad_e03 sg13g2_IOPadIn + FIXED ( 2222000 1883000 ) W ;
    - IO_BOND_u_pad_e03 bondpad_70x70 + FIXED ( 2402000 1888000 ) W ;
    - u_pad_e04 sg13g2_IOPadIn + FIXED ( 2222000 1764000 ) W ;
    - IO_BOND_u_pad_e04 bondpad_70x70 + FIXED ( 2402000 1769000 ) W ;
    - u_pad_e05 sg13g2_IOPadIn + FIXED ( 2222000 1644000 ) W ;
    - IO_BOND_u_pad_e05 bondpad_70x70 + FIXED ( 2402000 1649000 ) W ;
    - u_pad_e06 sg13g2_IOPadIn + FIXED ( 2222000 1525000 ) W ;
    - IO_BOND_u_pad_e06 bondpad_70x70 + FIXED ( 2402000 1530000 ) W ;
    - u_pad_e07 sg13g2_IOPadIn + FIXED ( 2222000 1405000 ) W ;
    - IO_BOND_u_pad_e07 bondpad_70x70 + FIXED ( 2402000 1410000 ) W ;
    - u_pad_e08 sg13g2_IOPadIn + FIXED ( 2222000 1286000 ) W ;
    - IO_BOND_u_pad_e08 bondpad_70x70 + FIXED ( 2402000 1291000 ) W ;
    - u_pad_e09 sg13g2_IOPadIn + FIXED ( 2222000 1166000 ) W ;
    - IO_BOND_u_pad_e09 bondpad_70x70 + FIXED ( 2402000 1171000 ) W ;
    - u_pad_e10 sg13g2_IOPadIn + FIXED ( 2222000 1047000 ) W ;
    - IO_BOND_u_pad_e10 bondpad_70x70 + FIXED ( 2402000 1052000 ) W ;
    - u_pad_e11 sg13g2_IOPadIn + FIXED ( 2222000 927000 ) W ;
    - IO_BOND_u_pad_e11 bondpad_70x70 + FIXED ( 2402000 932000 ) W ;
    - u_pad_e12 sg13g2_IOPadIn + FIXED ( 2222000 808000 ) W ;
    - IO_BOND_u_pad_e12 bondpad_70x70 + FIXED ( 2402000 813000 ) W ;
    - u_pad_e13 sg13g2_IOPadIn + FIXED ( 2222000 688000 ) W ;
    - IO_BOND_u_pad_e13 bondpad_70x70 + FIXED ( 2402000 693000 ) W ;
    - u_pad_e14 sg13g2_IOPadIn + FIXED ( 2222000 569000 ) W ;
    - IO_BOND_u_pad_e14 bondpad_70x70 + FIXED ( 2402000 574000 ) W ;
    - u_pad_e15 sg13g2_IOPadIn + FIXED ( 2222000 449000 ) W ;
    - IO_BOND_u_pad_e15 bondpad_70x70 + FIXED ( 2402000 454000 ) W ;
    - u_pad_e16 sg13g2_IOPadIn + FIXED ( 2222000 330000 ) W ;
    - IO_BOND_u_pad_e16 bondpad_70x70 + FIXED ( 2402000 335000 ) W ;
    - u_pad_s01 sg13g2_IOPadIn + FIXED ( 330000 130000 ) N ;
    - IO_BOND_u_pad_s01 bondpad_70x70 + FIXED ( 335000 60000 ) N ;
    - u_pad_s02 sg13g2_IOPadIn + FIXED ( 449000 130000 ) N ;
    - IO_BOND_u_pad_s02 bondpad_70x70 + FIXED ( 454000 60000 ) N ;
    - u_pad_s03 sg13g2_IOPadIn + FIXED ( 569000 130000 ) N ;
    - IO_BOND_u_pad_s03 bondpad_70x70 + FIXED ( 574000 60000 ) N ;
    - u_pad_s04 sg13g2_IOPadIn + FIXED ( 688000 130000 ) N ;
    - IO_BOND_u_pad_s04 bondpad_70x70 + FIXED ( 693000 60000 ) N ;
    - u_pad_s05 sg13g2_IOPadIn + FIXED ( 808000 130000 ) N ;
    - IO_BOND_u_pad_s05 bondpad_70x70 + FIXED ( 813000 60000 ) N ;
    - u_pad_s06 sg13g2_IOPadIn + FIXED ( 927000 130000 ) N ;
    - IO_BOND_u_pad_s06 bondpad_70x70 + FIXED ( 932000 60000 ) N ;
    - u_pad_s07 sg13g2_IOPadIn + FIXED ( 1047000 130000 ) N ;
    - IO_BOND_u_pad_s07 bondpad_70x70 + FIXED ( 1052000 60000 ) N ;
    - u_pad_s08 sg13g2_IOPadIn + FIXED ( 1166000 130000 ) N ;
    - IO_BOND_u_pad_s08 bondpad_70x70 + FIXED ( 1171000 60000 ) N ;
    - u_pad_s09 sg13g2_IOPadIn + FIXED ( 1286000 130000 ) N ;
    - IO_BOND_u_pad_s09 bondpad_70x70 + FIXED ( 1291000 60000 ) N ;
    - u_pad_s10 sg13g2_IOPadIn + FIXED ( 1405000 130000 ) N ;
    - IO_BOND_u_pad_s10 bondpad_70x70 + FIXED ( 1410000 60000 ) N ;
    - u_pad_s11 sg13g2_IOPadIn + FIXED ( 1525000 130000 ) N ;
    - IO_BOND_u_pad_s11 bondpad_70x70 + FIXED ( 1530000 60000 ) N ;
    - u_pad_s12 sg13g2_IOPadIn + FIXED ( 1644000 130000 ) N ;
    - IO_BOND_u_pad_s12 bondpad_70x70 + FIXED ( 1649000 60000 ) N ;
    - u_pad_s13 sg13g2_IOPadIn + FIXED ( 1764000 130000 ) N ;
    - IO_BOND_u_pad_s13 bondpad_70x70 + FIXED ( 1769000 60000 ) N ;
    - u_pad_s14 sg13g2_IOPadIn + FIXED ( 1883000 130000 ) N ;
    - IO_BOND_u_pad_s14 bondpad_70x70 + FIXED ( 1888000 60000 ) N ;
    - u_pad_s15 sg13g2_IOPadIn + FIXED ( 2003000 130000 ) N ;
    - IO_BOND_u_pad_s15 bondpad_70x70 + FIXED ( 2008000 60000 ) N ;
    - u_pad_s16 sg13g2_IOPadIn + FIXED ( 2122000 130000 ) N ;
    - IO_BOND_u_pad_s16 bondpad_70x70 + FIXED ( 2127000 60000 ) N ;
    - u_pad_w01 sg13g2_IOPadIn + FIXED ( 130000 2122000 ) FW ;
    - IO_BOND_u_pad_w01 bondpad_70x70 + FIXED ( 60000 2127000 ) FW ;
    - u_pad_w02 sg13g2_IOPadIn + FIXED ( 130000 2003000 ) FW ;
    - IO_BOND_u_pad_w02 bondpad_70x70 + FIXED ( 60000 2008000 ) FW ;
    - u_pad_w03 sg13g2_IOPadIn + FIXED ( 130000 1883000 ) FW ;
    - IO_BOND_u_pad_w03 bondpad_70x70 + FIXED ( 60000 1888000 ) FW ;
    - u_pad_w04 sg13g2_IOPadIn + FIXED ( 130000 1764000 ) FW ;
    - IO_BOND_u_pad_w04 bondpad_70x70 + FIXED ( 60000 1769000 ) FW ;
    - u_pad_w05 sg13g2_IOPadIn + FIXED ( 130000 1644000 ) FW ;
    - IO_BOND_u_pad_w05 bondpad_70x70 + FIXED ( 60000 1649000 ) FW ;
    - u_pad_w06 sg13g2_IOPadIn + FIXED ( 130000 1525000 ) FW ;
    - IO_BOND_u_pad_w06 bondpad_70x70 + FIXED ( 60000 1530000 ) FW ;
    - u_pad_w07 sg13g2_IOPadIn + FIXED ( 130000 1405000 ) FW ;
    - IO_BOND_u_pad_w07 bondpad_70x70 + FIXED ( 60000 1410000 ) FW ;
    - u_pad_w08 sg13g2_IOPadIn + FIXED ( 130000 1286000 ) FW ;
    - IO_BOND_u_pad_w08 bondpad_70x70 + FIXED ( 60000 1291000 ) FW ;
    - u_pad_w09 sg13g2_IOPadIn + FIXED ( 130000 1166000 ) FW ;
    - IO_BOND_u_pad_w09 bondpad_70x70 + FIXED ( 60000 1171000 ) FW ;
    - u_pad_w10 sg13g2_IOPadIn + FIXED ( 130000 1047000 ) FW ;
    - IO_BOND_u_pad_w10 bondpad_70x70 + FIXED ( 60000 1052000 ) FW ;
    - u_pad_w11 sg13g2_IOPadIn + FIXED ( 130000 927000 ) FW ;
    - IO_BOND_u_pad_w11 bondpad_70x70 + FIXED ( 60000 932000 ) FW ;
    - u_pad_w12 sg13g2_IOPadIn + FIXED ( 130000 808000 ) FW ;
    - IO_BOND_u_pad_w12 bondpad_70x70 + FIXED ( 60000 813000 ) FW ;
    - u_pad_w13 sg13g2_IOPadIn + FIXED ( 130000 688000 ) FW ;
    - IO_BOND_u_pad_w13 bondpad_70x70 + FIXED ( 60000 693000 ) FW ;
    - u_pad_w14 sg13g2_IOPadIn + FIXED ( 130000 569000 ) FW ;
    - IO_BOND_u_pad_w14 bondpad_70x70 + FIXED ( 60000 574000 ) FW ;
    - u_pad_w15 sg13g2_IOPadIn + FIXED ( 130000 449000 ) FW ;
    - IO_BOND_u_pad_w15 bondpad_70x70 + FIXED ( 60000 454000 ) FW ;
    - u_pad_w16 sg13g2_IOPadIn + FIXED ( 130000 330000 ) FW ;
    - IO_BOND_u_pad_w16 bondpad_70x70 + FIXED ( 60000 335000 ) FW ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 300000 2532000 ) S ;
END PINS
REGIONZ 1 ;
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 1025400 351780 ) ( 1505400 731780 ) ;
    - LAYER Metal1 RECT ( 1025400 351780 ) ( 1505400 731780 ) ;
END BLOCKAGES
END DESIGN
