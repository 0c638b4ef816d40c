VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matariki_ifl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1560000 3320000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 1750 BY 1 STEP 480 0 ;
ROW ROW_686 CoreSite 360000 2955960 N DO 1750 BY 1 STEP 480 0 ;
COMPONENTS 270 ;
    - IO_BOND_u_pad_adc_clk.u_pad bondpad_70x70 + FIXED ( 70000 2745000 ) FW  ;
    - IO_BOND_u_pad_adc_data_0.u_pad bondpad_70x70 + FIXED ( 70000 1705000 ) FW  ;
    - IO_BOND_u_pad_adc_data_1.u_pad bondpad_70x70 + FIXED ( 70000 1785000 ) FW  ;
    - IO_BOND_u_pad_adc_data_10.u_pad bondpad_70x70 + FIXED ( 70000 2505000 ) FW  ;
    - IO_BOND_u_pad_adc_data_11.u_pad bondpad_70x70 + FIXED ( 70000 2585000 ) FW  ;
    - IO_BOND_u_pad_adc_data_2.u_pad bondpad_70x70 + FIXED ( 70000 1865000 ) FW  ;
    - IO_BOND_u_pad_adc_data_3.u_pad bondpad_70x70 + FIXED ( 70000 1945000 ) FW  ;
    - IO_BOND_u_pad_adc_data_4.u_pad bondpad_70x70 + FIXED ( 70000 2025000 ) FW  ;
    - IO_BOND_u_pad_adc_data_5.u_pad bondpad_70x70 + FIXED ( 70000 2105000 ) FW  ;
    - IO_BOND_u_pad_adc_data_6.u_pad bondpad_70x70 + FIXED ( 70000 2185000 ) FW  ;
    - IO_BOND_u_pad_adc_data_7.u_pad bondpad_70x70 + FIXED ( 70000 2265000 ) FW  ;
    - IO_BOND_u_pad_adc_data_8.u_pad bondpad_70x70 + FIXED ( 70000 2345000 ) FW  ;
    - IO_BOND_u_pad_adc_data_9.u_pad bondpad_70x70 + FIXED ( 70000 2425000 ) FW  ;
    - IO_BOND_u_pad_adc_frame.u_pad bondpad_70x70 + FIXED ( 70000 2665000 ) FW  ;
    - IO_BOND_u_pad_clk_core.u_pad bondpad_70x70 + FIXED ( 825000 3180000 ) FS  ;
    - IO_BOND_u_pad_dac_clk.u_pad bondpad_70x70 + FIXED ( 70000 1545000 ) FW  ;
    - IO_BOND_u_pad_dac_data_0.u_pad bondpad_70x70 + FIXED ( 70000 505000 ) FW  ;
    - IO_BOND_u_pad_dac_data_1.u_pad bondpad_70x70 + FIXED ( 70000 585000 ) FW  ;
    - IO_BOND_u_pad_dac_data_10.u_pad bondpad_70x70 + FIXED ( 70000 1305000 ) FW  ;
    - IO_BOND_u_pad_dac_data_11.u_pad bondpad_70x70 + FIXED ( 70000 1385000 ) FW  ;
    - IO_BOND_u_pad_dac_data_2.u_pad bondpad_70x70 + FIXED ( 70000 665000 ) FW  ;
    - IO_BOND_u_pad_dac_data_3.u_pad bondpad_70x70 + FIXED ( 70000 745000 ) FW  ;
    - IO_BOND_u_pad_dac_data_4.u_pad bondpad_70x70 + FIXED ( 70000 825000 ) FW  ;
    - IO_BOND_u_pad_dac_data_5.u_pad bondpad_70x70 + FIXED ( 70000 905000 ) FW  ;
    - IO_BOND_u_pad_dac_data_6.u_pad bondpad_70x70 + FIXED ( 70000 985000 ) FW  ;
    - IO_BOND_u_pad_dac_data_7.u_pad bondpad_70x70 + FIXED ( 70000 1065000 ) FW  ;
    - IO_BOND_u_pad_dac_data_8.u_pad bondpad_70x70 + FIXED ( 70000 1145000 ) FW  ;
    - IO_BOND_u_pad_dac_data_9.u_pad bondpad_70x70 + FIXED ( 70000 1225000 ) FW  ;
    - IO_BOND_u_pad_dac_frame.u_pad bondpad_70x70 + FIXED ( 70000 1465000 ) FW  ;
    - IO_BOND_u_pad_east_iovdd_0.u_pad bondpad_70x70 + FIXED ( 1420000 2918000 ) W  ;
    - IO_BOND_u_pad_east_iovdd_1.u_pad bondpad_70x70 + FIXED ( 1420000 452000 ) W  ;
    - IO_BOND_u_pad_east_iovss_0.u_pad bondpad_70x70 + FIXED ( 1420000 2821000 ) W  ;
    - IO_BOND_u_pad_east_iovss_1.u_pad bondpad_70x70 + FIXED ( 1420000 355000 ) W  ;
    - IO_BOND_u_pad_irq.u_pad bondpad_70x70 + FIXED ( 985000 3180000 ) FS  ;
    - IO_BOND_u_pad_li_clk.u_pad bondpad_70x70 + FIXED ( 1420000 1593000 ) W  ;
    - IO_BOND_u_pad_li_data_0.u_pad bondpad_70x70 + FIXED ( 1420000 549000 ) W  ;
    - IO_BOND_u_pad_li_data_1.u_pad bondpad_70x70 + FIXED ( 1420000 636000 ) W  ;
    - IO_BOND_u_pad_li_data_10.u_pad bondpad_70x70 + FIXED ( 1420000 1419000 ) W  ;
    - IO_BOND_u_pad_li_data_11.u_pad bondpad_70x70 + FIXED ( 1420000 1506000 ) W  ;
    - IO_BOND_u_pad_li_data_2.u_pad bondpad_70x70 + FIXED ( 1420000 723000 ) W  ;
    - IO_BOND_u_pad_li_data_3.u_pad bondpad_70x70 + FIXED ( 1420000 810000 ) W  ;
    - IO_BOND_u_pad_li_data_4.u_pad bondpad_70x70 + FIXED ( 1420000 897000 ) W  ;
    - IO_BOND_u_pad_li_data_5.u_pad bondpad_70x70 + FIXED ( 1420000 984000 ) W  ;
    - IO_BOND_u_pad_li_data_6.u_pad bondpad_70x70 + FIXED ( 1420000 1071000 ) W  ;
    - IO_BOND_u_pad_li_data_7.u_pad bondpad_70x70 + FIXED ( 1420000 1158000 ) W  ;
    - IO_BOND_u_pad_li_data_8.u_pad bondpad_70x70 + FIXED ( 1420000 1245000 ) W  ;
    - IO_BOND_u_pad_li_data_9.u_pad bondpad_70x70 + FIXED ( 1420000 1332000 ) W  ;
    - IO_BOND_u_pad_lo_clk.u_pad bondpad_70x70 + FIXED ( 1420000 2724000 ) W  ;
    - IO_BOND_u_pad_lo_data_0.u_pad bondpad_70x70 + FIXED ( 1420000 1680000 ) W  ;
    - IO_BOND_u_pad_lo_data_1.u_pad bondpad_70x70 + FIXED ( 1420000 1767000 ) W  ;
    - IO_BOND_u_pad_lo_data_10.u_pad bondpad_70x70 + FIXED ( 1420000 2550000 ) W  ;
    - IO_BOND_u_pad_lo_data_11.u_pad bondpad_70x70 + FIXED ( 1420000 2637000 ) W  ;
    - IO_BOND_u_pad_lo_data_2.u_pad bondpad_70x70 + FIXED ( 1420000 1854000 ) W  ;
    - IO_BOND_u_pad_lo_data_3.u_pad bondpad_70x70 + FIXED ( 1420000 1941000 ) W  ;
    - IO_BOND_u_pad_lo_data_4.u_pad bondpad_70x70 + FIXED ( 1420000 2028000 ) W  ;
    - IO_BOND_u_pad_lo_data_5.u_pad bondpad_70x70 + FIXED ( 1420000 2115000 ) W  ;
    - IO_BOND_u_pad_lo_data_6.u_pad bondpad_70x70 + FIXED ( 1420000 2202000 ) W  ;
    - IO_BOND_u_pad_lo_data_7.u_pad bondpad_70x70 + FIXED ( 1420000 2289000 ) W  ;
    - IO_BOND_u_pad_lo_data_8.u_pad bondpad_70x70 + FIXED ( 1420000 2376000 ) W  ;
    - IO_BOND_u_pad_lo_data_9.u_pad bondpad_70x70 + FIXED ( 1420000 2463000 ) W  ;
    - IO_BOND_u_pad_lock.u_pad bondpad_70x70 + FIXED ( 700000 70000 ) N  ;
    - IO_BOND_u_pad_north_vdd_0.u_pad bondpad_70x70 + FIXED ( 325000 3180000 ) FS  ;
    - IO_BOND_u_pad_north_vdd_1.u_pad bondpad_70x70 + FIXED ( 1075000 3180000 ) FS  ;
    - IO_BOND_u_pad_north_vss_0.u_pad bondpad_70x70 + FIXED ( 415000 3180000 ) FS  ;
    - IO_BOND_u_pad_north_vss_1.u_pad bondpad_70x70 + FIXED ( 1165000 3180000 ) FS  ;
    - IO_BOND_u_pad_rst_n.u_pad bondpad_70x70 + FIXED ( 905000 3180000 ) FS  ;
    - IO_BOND_u_pad_scan_en.u_pad bondpad_70x70 + FIXED ( 870000 70000 ) N  ;
    - IO_BOND_u_pad_south_iovdd_0.u_pad bondpad_70x70 + FIXED ( 520000 70000 ) N  ;
    - IO_BOND_u_pad_south_iovss_0.u_pad bondpad_70x70 + FIXED ( 965000 70000 ) N  ;
    - IO_BOND_u_pad_south_vdd_0.u_pad bondpad_70x70 + FIXED ( 330000 70000 ) N  ;
    - IO_BOND_u_pad_south_vdd_1.u_pad bondpad_70x70 + FIXED ( 1060000 70000 ) N  ;
    - IO_BOND_u_pad_south_vss_0.u_pad bondpad_70x70 + FIXED ( 425000 70000 ) N  ;
    - IO_BOND_u_pad_south_vss_1.u_pad bondpad_70x70 + FIXED ( 1155000 70000 ) N  ;
    - IO_BOND_u_pad_spi_cs_n.u_pad bondpad_70x70 + FIXED ( 585000 3180000 ) FS  ;
    - IO_BOND_u_pad_spi_miso.u_pad bondpad_70x70 + FIXED ( 745000 3180000 ) FS  ;
    - IO_BOND_u_pad_spi_mosi.u_pad bondpad_70x70 + FIXED ( 665000 3180000 ) FS  ;
    - IO_BOND_u_pad_spi_sclk.u_pad bondpad_70x70 + FIXED ( 505000 3180000 ) FS  ;
    - IO_BOND_u_pad_test_mode.u_pad bondpad_70x70 + FIXED ( 785000 70000 ) N  ;
    - IO_BOND_u_pad_vcxo_clk.u_pad bondpad_70x70 + FIXED ( 70000 1625000 ) FW  ;
    - IO_BOND_u_pad_vcxo_ctl.u_pad bondpad_70x70 + FIXED ( 615000 70000 ) N  ;
    - IO_BOND_u_pad_west_iovdd_0.u_pad bondpad_70x70 + FIXED ( 70000 2925000 ) FW  ;
    - IO_BOND_u_pad_west_iovdd_1.u_pad bondpad_70x70 + FIXED ( 70000 415000 ) FW  ;
    - IO_BOND_u_pad_west_iovss_0.u_pad bondpad_70x70 + FIXED ( 70000 2835000 ) FW  ;
    - IO_BOND_u_pad_west_iovss_1.u_pad bondpad_70x70 + FIXED ( 70000 325000 ) FW  ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 1240000 3000000 ) S  ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 3000000 ) FS  ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 1240000 140000 ) FN  ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N  ;
    - IO_FILL_IO_EAST_0_0 sg13g2_Filler4000 + FIXED ( 1240000 320000 ) W  ;
    - IO_FILL_IO_EAST_0_20 sg13g2_Filler2000 + FIXED ( 1240000 340000 ) W  ;
    - IO_FILL_IO_EAST_10_0 sg13g2_Filler1000 + FIXED ( 1240000 1233000 ) W  ;
    - IO_FILL_IO_EAST_10_5 sg13g2_Filler400 + FIXED ( 1240000 1238000 ) W  ;
    - IO_FILL_IO_EAST_11_0 sg13g2_Filler1000 + FIXED ( 1240000 1320000 ) W  ;
    - IO_FILL_IO_EAST_11_5 sg13g2_Filler400 + FIXED ( 1240000 1325000 ) W  ;
    - IO_FILL_IO_EAST_12_0 sg13g2_Filler1000 + FIXED ( 1240000 1407000 ) W  ;
    - IO_FILL_IO_EAST_12_5 sg13g2_Filler400 + FIXED ( 1240000 1412000 ) W  ;
    - IO_FILL_IO_EAST_13_0 sg13g2_Filler1000 + FIXED ( 1240000 1494000 ) W  ;
    - IO_FILL_IO_EAST_13_5 sg13g2_Filler400 + FIXED ( 1240000 1499000 ) W  ;
    - IO_FILL_IO_EAST_14_0 sg13g2_Filler1000 + FIXED ( 1240000 1581000 ) W  ;
    - IO_FILL_IO_EAST_14_5 sg13g2_Filler400 + FIXED ( 1240000 1586000 ) W  ;
    - IO_FILL_IO_EAST_15_0 sg13g2_Filler1000 + FIXED ( 1240000 1668000 ) W  ;
    - IO_FILL_IO_EAST_15_5 sg13g2_Filler400 + FIXED ( 1240000 1673000 ) W  ;
    - IO_FILL_IO_EAST_16_0 sg13g2_Filler1000 + FIXED ( 1240000 1755000 ) W  ;
    - IO_FILL_IO_EAST_16_5 sg13g2_Filler400 + FIXED ( 1240000 1760000 ) W  ;
    - IO_FILL_IO_EAST_17_0 sg13g2_Filler1000 + FIXED ( 1240000 1842000 ) W  ;
    - IO_FILL_IO_EAST_17_5 sg13g2_Filler400 + FIXED ( 1240000 1847000 ) W  ;
    - IO_FILL_IO_EAST_18_0 sg13g2_Filler1000 + FIXED ( 1240000 1929000 ) W  ;
    - IO_FILL_IO_EAST_18_5 sg13g2_Filler400 + FIXED ( 1240000 1934000 ) W  ;
    - IO_FILL_IO_EAST_19_0 sg13g2_Filler1000 + FIXED ( 1240000 2016000 ) W  ;
    - IO_FILL_IO_EAST_19_5 sg13g2_Filler400 + FIXED ( 1240000 2021000 ) W  ;
    - IO_FILL_IO_EAST_1_0 sg13g2_Filler2000 + FIXED ( 1240000 430000 ) W  ;
    - IO_FILL_IO_EAST_1_10 sg13g2_Filler1000 + FIXED ( 1240000 440000 ) W  ;
    - IO_FILL_IO_EAST_1_15 sg13g2_Filler400 + FIXED ( 1240000 445000 ) W  ;
    - IO_FILL_IO_EAST_20_0 sg13g2_Filler1000 + FIXED ( 1240000 2103000 ) W  ;
    - IO_FILL_IO_EAST_20_5 sg13g2_Filler400 + FIXED ( 1240000 2108000 ) W  ;
    - IO_FILL_IO_EAST_21_0 sg13g2_Filler1000 + FIXED ( 1240000 2190000 ) W  ;
    - IO_FILL_IO_EAST_21_5 sg13g2_Filler400 + FIXED ( 1240000 2195000 ) W  ;
    - IO_FILL_IO_EAST_22_0 sg13g2_Filler1000 + FIXED ( 1240000 2277000 ) W  ;
    - IO_FILL_IO_EAST_22_5 sg13g2_Filler400 + FIXED ( 1240000 2282000 ) W  ;
    - IO_FILL_IO_EAST_23_0 sg13g2_Filler1000 + FIXED ( 1240000 2364000 ) W  ;
    - IO_FILL_IO_EAST_23_5 sg13g2_Filler400 + FIXED ( 1240000 2369000 ) W  ;
    - IO_FILL_IO_EAST_24_0 sg13g2_Filler1000 + FIXED ( 1240000 2451000 ) W  ;
    - IO_FILL_IO_EAST_24_5 sg13g2_Filler400 + FIXED ( 1240000 2456000 ) W  ;
    - IO_FILL_IO_EAST_25_0 sg13g2_Filler1000 + FIXED ( 1240000 2538000 ) W  ;
    - IO_FILL_IO_EAST_25_5 sg13g2_Filler400 + FIXED ( 1240000 2543000 ) W  ;
    - IO_FILL_IO_EAST_26_0 sg13g2_Filler1000 + FIXED ( 1240000 2625000 ) W  ;
    - IO_FILL_IO_EAST_26_5 sg13g2_Filler400 + FIXED ( 1240000 2630000 ) W  ;
    - IO_FILL_IO_EAST_27_0 sg13g2_Filler1000 + FIXED ( 1240000 2712000 ) W  ;
    - IO_FILL_IO_EAST_27_5 sg13g2_Filler400 + FIXED ( 1240000 2717000 ) W  ;
    - IO_FILL_IO_EAST_28_0 sg13g2_Filler2000 + FIXED ( 1240000 2799000 ) W  ;
    - IO_FILL_IO_EAST_28_10 sg13g2_Filler1000 + FIXED ( 1240000 2809000 ) W  ;
    - IO_FILL_IO_EAST_28_15 sg13g2_Filler400 + FIXED ( 1240000 2814000 ) W  ;
    - IO_FILL_IO_EAST_29_0 sg13g2_Filler2000 + FIXED ( 1240000 2896000 ) W  ;
    - IO_FILL_IO_EAST_29_10 sg13g2_Filler1000 + FIXED ( 1240000 2906000 ) W  ;
    - IO_FILL_IO_EAST_29_15 sg13g2_Filler400 + FIXED ( 1240000 2911000 ) W  ;
    - IO_FILL_IO_EAST_2_0 sg13g2_Filler2000 + FIXED ( 1240000 527000 ) W  ;
    - IO_FILL_IO_EAST_2_10 sg13g2_Filler1000 + FIXED ( 1240000 537000 ) W  ;
    - IO_FILL_IO_EAST_2_15 sg13g2_Filler400 + FIXED ( 1240000 542000 ) W  ;
    - IO_FILL_IO_EAST_30_0 sg13g2_Filler1000 + FIXED ( 1240000 2993000 ) W  ;
    - IO_FILL_IO_EAST_30_5 sg13g2_Filler400 + FIXED ( 1240000 2998000 ) W  ;
    - IO_FILL_IO_EAST_3_0 sg13g2_Filler1000 + FIXED ( 1240000 624000 ) W  ;
    - IO_FILL_IO_EAST_3_5 sg13g2_Filler400 + FIXED ( 1240000 629000 ) W  ;
    - IO_FILL_IO_EAST_4_0 sg13g2_Filler1000 + FIXED ( 1240000 711000 ) W  ;
    - IO_FILL_IO_EAST_4_5 sg13g2_Filler400 + FIXED ( 1240000 716000 ) W  ;
    - IO_FILL_IO_EAST_5_0 sg13g2_Filler1000 + FIXED ( 1240000 798000 ) W  ;
    - IO_FILL_IO_EAST_5_5 sg13g2_Filler400 + FIXED ( 1240000 803000 ) W  ;
    - IO_FILL_IO_EAST_6_0 sg13g2_Filler1000 + FIXED ( 1240000 885000 ) W  ;
    - IO_FILL_IO_EAST_6_5 sg13g2_Filler400 + FIXED ( 1240000 890000 ) W  ;
    - IO_FILL_IO_EAST_7_0 sg13g2_Filler1000 + FIXED ( 1240000 972000 ) W  ;
    - IO_FILL_IO_EAST_7_5 sg13g2_Filler400 + FIXED ( 1240000 977000 ) W  ;
    - IO_FILL_IO_EAST_8_0 sg13g2_Filler1000 + FIXED ( 1240000 1059000 ) W  ;
    - IO_FILL_IO_EAST_8_5 sg13g2_Filler400 + FIXED ( 1240000 1064000 ) W  ;
    - IO_FILL_IO_EAST_9_0 sg13g2_Filler1000 + FIXED ( 1240000 1146000 ) W  ;
    - IO_FILL_IO_EAST_9_5 sg13g2_Filler400 + FIXED ( 1240000 1151000 ) W  ;
    - IO_FILL_IO_NORTH_0_0 sg13g2_Filler2000 + FIXED ( 400000 3000000 ) FS  ;
    - IO_FILL_IO_NORTH_1_0 sg13g2_Filler2000 + FIXED ( 490000 3000000 ) FS  ;
    - IO_FILL_IO_NORTH_2_0 sg13g2_Filler2000 + FIXED ( 1060000 3000000 ) FS  ;
    - IO_FILL_IO_NORTH_3_0 sg13g2_Filler2000 + FIXED ( 1150000 3000000 ) FS  ;
    - IO_FILL_IO_SOUTH_0_0 sg13g2_Filler1000 + FIXED ( 320000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_10_0 sg13g2_Filler2000 + FIXED ( 1230000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_1_0 sg13g2_Filler2000 + FIXED ( 405000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_1_10 sg13g2_Filler1000 + FIXED ( 415000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_2_0 sg13g2_Filler2000 + FIXED ( 500000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_2_10 sg13g2_Filler1000 + FIXED ( 510000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_3_0 sg13g2_Filler2000 + FIXED ( 595000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_3_10 sg13g2_Filler1000 + FIXED ( 605000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_4_0 sg13g2_Filler1000 + FIXED ( 690000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_5_0 sg13g2_Filler1000 + FIXED ( 775000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_6_0 sg13g2_Filler1000 + FIXED ( 860000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_7_0 sg13g2_Filler2000 + FIXED ( 945000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_7_10 sg13g2_Filler1000 + FIXED ( 955000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_8_0 sg13g2_Filler2000 + FIXED ( 1040000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_8_10 sg13g2_Filler1000 + FIXED ( 1050000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_9_0 sg13g2_Filler2000 + FIXED ( 1135000 140000 ) N  ;
    - IO_FILL_IO_SOUTH_9_10 sg13g2_Filler1000 + FIXED ( 1145000 140000 ) N  ;
    - IO_FILL_IO_WEST_0_0 sg13g2_Filler2000 + FIXED ( 140000 400000 ) FW  ;
    - IO_FILL_IO_WEST_1_0 sg13g2_Filler2000 + FIXED ( 140000 490000 ) FW  ;
    - IO_FILL_IO_WEST_2_0 sg13g2_Filler2000 + FIXED ( 140000 2820000 ) FW  ;
    - IO_FILL_IO_WEST_3_0 sg13g2_Filler2000 + FIXED ( 140000 2910000 ) FW  ;
    - u_core.u_deinterleaver.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1008480 404460 ) E  ;
    - u_core.u_deinterleaver.u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1008480 861840 ) E  ;
    - u_core.u_egress_fifo.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 520000 563220 ) W  ;
    - u_core.u_ingress_fifo.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 360000 2124360 ) W  ;
    - u_core.u_interleaver.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1008480 2003400 ) E  ;
    - u_core.u_interleaver.u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1008480 2460780 ) E  ;
    - u_core.u_rsdec ifl_rsdec + FIXED ( 600000 604800 ) N  ;
    - u_pad_adc_clk.u_pad sg13g2_IOPadIn + FIXED ( 140000 2740000 ) FW  ;
    - u_pad_adc_data_0.u_pad sg13g2_IOPadIn + FIXED ( 140000 1700000 ) FW  ;
    - u_pad_adc_data_1.u_pad sg13g2_IOPadIn + FIXED ( 140000 1780000 ) FW  ;
    - u_pad_adc_data_10.u_pad sg13g2_IOPadIn + FIXED ( 140000 2500000 ) FW  ;
    - u_pad_adc_data_11.u_pad sg13g2_IOPadIn + FIXED ( 140000 2580000 ) FW  ;
    - u_pad_adc_data_2.u_pad sg13g2_IOPadIn + FIXED ( 140000 1860000 ) FW  ;
    - u_pad_adc_data_3.u_pad sg13g2_IOPadIn + FIXED ( 140000 1940000 ) FW  ;
    - u_pad_adc_data_4.u_pad sg13g2_IOPadIn + FIXED ( 140000 2020000 ) FW  ;
    - u_pad_adc_data_5.u_pad sg13g2_IOPadIn + FIXED ( 140000 2100000 ) FW  ;
    - u_pad_adc_data_6.u_pad sg13g2_IOPadIn + FIXED ( 140000 2180000 ) FW  ;
    - u_pad_adc_data_7.u_pad sg13g2_IOPadIn + FIXED ( 140000 2260000 ) FW  ;
    - u_pad_adc_data_8.u_pad sg13g2_IOPadIn + FIXED ( 140000 2340000 ) FW  ;
    - u_pad_adc_data_9.u_pad sg13g2_IOPadIn + FIXED ( 140000 2420000 ) FW  ;
    - u_pad_adc_frame.u_pad sg13g2_IOPadIn + FIXED ( 140000 2660000 ) FW  ;
    - u_pad_clk_core.u_pad sg13g2_IOPadIn + FIXED ( 820000 3000000 ) FS  ;
    - u_pad_dac_clk.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1540000 ) FW  ;
    - u_pad_dac_data_0.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 500000 ) FW  ;
    - u_pad_dac_data_1.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 580000 ) FW  ;
    - u_pad_dac_data_10.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1300000 ) FW  ;
    - u_pad_dac_data_11.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1380000 ) FW  ;
    - u_pad_dac_data_2.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 660000 ) FW  ;
    - u_pad_dac_data_3.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 740000 ) FW  ;
    - u_pad_dac_data_4.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 820000 ) FW  ;
    - u_pad_dac_data_5.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 900000 ) FW  ;
    - u_pad_dac_data_6.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 980000 ) FW  ;
    - u_pad_dac_data_7.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1060000 ) FW  ;
    - u_pad_dac_data_8.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1140000 ) FW  ;
    - u_pad_dac_data_9.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1220000 ) FW  ;
    - u_pad_dac_frame.u_pad sg13g2_IOPadOut16mA + FIXED ( 140000 1460000 ) FW  ;
    - u_pad_east_iovdd_0.u_pad sg13g2_IOPadIOVdd + FIXED ( 1240000 2913000 ) W  ;
    - u_pad_east_iovdd_1.u_pad sg13g2_IOPadIOVdd + FIXED ( 1240000 447000 ) W  ;
    - u_pad_east_iovss_0.u_pad sg13g2_IOPadIOVss + FIXED ( 1240000 2816000 ) W  ;
    - u_pad_east_iovss_1.u_pad sg13g2_IOPadIOVss + FIXED ( 1240000 350000 ) W  ;
    - u_pad_irq.u_pad sg13g2_IOPadOut16mA + FIXED ( 980000 3000000 ) FS  ;
    - u_pad_li_clk.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1588000 ) W  ;
    - u_pad_li_data_0.u_pad sg13g2_IOPadIn + FIXED ( 1240000 544000 ) W  ;
    - u_pad_li_data_1.u_pad sg13g2_IOPadIn + FIXED ( 1240000 631000 ) W  ;
    - u_pad_li_data_10.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1414000 ) W  ;
    - u_pad_li_data_11.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1501000 ) W  ;
    - u_pad_li_data_2.u_pad sg13g2_IOPadIn + FIXED ( 1240000 718000 ) W  ;
    - u_pad_li_data_3.u_pad sg13g2_IOPadIn + FIXED ( 1240000 805000 ) W  ;
    - u_pad_li_data_4.u_pad sg13g2_IOPadIn + FIXED ( 1240000 892000 ) W  ;
    - u_pad_li_data_5.u_pad sg13g2_IOPadIn + FIXED ( 1240000 979000 ) W  ;
    - u_pad_li_data_6.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1066000 ) W  ;
    - u_pad_li_data_7.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1153000 ) W  ;
    - u_pad_li_data_8.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1240000 ) W  ;
    - u_pad_li_data_9.u_pad sg13g2_IOPadIn + FIXED ( 1240000 1327000 ) W  ;
    - u_pad_lo_clk.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2719000 ) W  ;
    - u_pad_lo_data_0.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 1675000 ) W  ;
    - u_pad_lo_data_1.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 1762000 ) W  ;
    - u_pad_lo_data_10.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2545000 ) W  ;
    - u_pad_lo_data_11.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2632000 ) W  ;
    - u_pad_lo_data_2.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 1849000 ) W  ;
    - u_pad_lo_data_3.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 1936000 ) W  ;
    - u_pad_lo_data_4.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2023000 ) W  ;
    - u_pad_lo_data_5.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2110000 ) W  ;
    - u_pad_lo_data_6.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2197000 ) W  ;
    - u_pad_lo_data_7.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2284000 ) W  ;
    - u_pad_lo_data_8.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2371000 ) W  ;
    - u_pad_lo_data_9.u_pad sg13g2_IOPadOut16mA + FIXED ( 1240000 2458000 ) W  ;
    - u_pad_lock.u_pad sg13g2_IOPadOut16mA + FIXED ( 695000 140000 ) N  ;
    - u_pad_north_vdd_0.u_pad sg13g2_IOPadVdd + FIXED ( 320000 3000000 ) FS  ;
    - u_pad_north_vdd_1.u_pad sg13g2_IOPadVdd + FIXED ( 1070000 3000000 ) FS  ;
    - u_pad_north_vss_0.u_pad sg13g2_IOPadVss + FIXED ( 410000 3000000 ) FS  ;
    - u_pad_north_vss_1.u_pad sg13g2_IOPadVss + FIXED ( 1160000 3000000 ) FS  ;
    - u_pad_rst_n.u_pad sg13g2_IOPadIn + FIXED ( 900000 3000000 ) FS  ;
    - u_pad_scan_en.u_pad sg13g2_IOPadIn + FIXED ( 865000 140000 ) N  ;
    - u_pad_south_iovdd_0.u_pad sg13g2_IOPadIOVdd + FIXED ( 515000 140000 ) N  ;
    - u_pad_south_iovss_0.u_pad sg13g2_IOPadIOVss + FIXED ( 960000 140000 ) N  ;
    - u_pad_south_vdd_0.u_pad sg13g2_IOPadVdd + FIXED ( 325000 140000 ) N  ;
    - u_pad_south_vdd_1.u_pad sg13g2_IOPadVdd + FIXED ( 1055000 140000 ) N  ;
    - u_pad_south_vss_0.u_pad sg13g2_IOPadVss + FIXED ( 420000 140000 ) N  ;
    - u_pad_south_vss_1.u_pad sg13g2_IOPadVss + FIXED ( 1150000 140000 ) N  ;
    - u_pad_spi_cs_n.u_pad sg13g2_IOPadIn + FIXED ( 580000 3000000 ) FS  ;
    - u_pad_spi_miso.u_pad sg13g2_IOPadOut16mA + FIXED ( 740000 3000000 ) FS  ;
    - u_pad_spi_mosi.u_pad sg13g2_IOPadIn + FIXED ( 660000 3000000 ) FS  ;
    - u_pad_spi_sclk.u_pad sg13g2_IOPadIn + FIXED ( 500000 3000000 ) FS  ;
    - u_pad_test_mode.u_pad sg13g2_IOPadIn + FIXED ( 780000 140000 ) N  ;
    - u_pad_vcxo_clk.u_pad sg13g2_IOPadIn + FIXED ( 140000 1620000 ) FW  ;
    - u_pad_vcxo_ctl.u_pad sg13g2_IOPadOut16mA + FIXED ( 610000 140000 ) N  ;
    - u_pad_west_iovdd_0.u_pad sg13g2_IOPadIOVdd + FIXED ( 140000 2920000 ) FW  ;
    - u_pad_west_iovdd_1.u_pad sg13g2_IOPadIOVdd + FIXED ( 140000 410000 ) FW  ;
    - u_pad_west_iovss_0.u_pad sg13g2_IOPadIOVss + FIXED ( 140000 2830000 ) FW  ;
    - u_pad_west_iovss_1.u_pad sg13g2_IOPadIOVss + FIXED ( 140000 320000 ) FW  ;
END COMPONENTS
SPECIALNETS 70 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_east_iovdd_0.u_pad pad ) ( IO_BOND_u_pad_east_iovdd_1.u_pad pad ) ( IO_BOND_u_pad_south_iovdd_0.u_pad pad ) ( IO_BOND_u_pad_west_iovdd_0.u_pad pad ) ( IO_BOND_u_pad_west_iovdd_1.u_pad pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_east_iovss_0.u_pad pad ) ( IO_BOND_u_pad_east_iovss_1.u_pad pad ) ( IO_BOND_u_pad_south_iovss_0.u_pad pad ) ( IO_BOND_u_pad_west_iovss_0.u_pad pad ) ( IO_BOND_u_pad_west_iovss_1.u_pad pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) ( * vdd ) ( IO_BOND_u_pad_north_vdd_0.u_pad pad ) ( IO_BOND_u_pad_north_vdd_1.u_pad pad ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) ( * vss ) ( IO_BOND_u_pad_north_vss_0.u_pad pad ) ( IO_BOND_u_pad_north_vss_1.u_pad pad ) ( IO_BOND_u_pad_south_vss_0.u_pad pad ) ;
    - adc_clk ( PIN adc_clk ) ( u_pad_adc_clk.u_pad pad ) ( IO_BOND_u_pad_adc_clk.u_pad pad ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_pad_adc_data_0.u_pad pad ) ( IO_BOND_u_pad_adc_data_0.u_pad pad ) + USE SIGNAL ;
    - adc_data[10] ( PIN adc_data[10] ) ( u_pad_adc_data_10.u_pad pad ) ( IO_BOND_u_pad_adc_data_10.u_pad pad ) + USE SIGNAL ;
    - adc_data[11] ( PIN adc_data[11] ) ( u_pad_adc_data_11.u_pad pad ) ( IO_BOND_u_pad_adc_data_11.u_pad pad ) + USE SIGNAL ;
    - adc_data[1] ( PIN adc_data[1] ) ( u_pad_adc_data_1.u_pad pad ) ( IO_BOND_u_pad_adc_data_1.u_pad pad ) + USE SIGNAL ;
    - adc_data[2] ( PIN adc_data[2] ) ( u_pad_adc_data_2.u_pad pad ) ( IO_BOND_u_pad_adc_data_2.u_pad pad ) + USE SIGNAL ;
    - adc_data[3] ( PIN adc_data[3] ) ( u_pad_adc_data_3.u_pad pad ) ( IO_BOND_u_pad_adc_data_3.u_pad pad ) + USE SIGNAL ;
    - adc_data[4] ( PIN adc_data[4] ) ( u_pad_adc_data_4.u_pad pad ) ( IO_BOND_u_pad_adc_data_4.u_pad pad ) + USE SIGNAL ;
    - adc_data[5] ( PIN adc_data[5] ) ( u_pad_adc_data_5.u_pad pad ) ( IO_BOND_u_pad_adc_data_5.u_pad pad ) + USE SIGNAL ;
    - adc_data[6] ( PIN adc_data[6] ) ( u_pad_adc_data_6.u_pad pad ) ( IO_BOND_u_pad_adc_data_6.u_pad pad ) + USE SIGNAL ;
    - adc_data[7] ( PIN adc_data[7] ) ( u_pad_adc_data_7.u_pad pad ) ( IO_BOND_u_pad_adc_data_7.u_pad pad ) + USE SIGNAL ;
    - adc_data[8] ( PIN adc_data[8] ) ( u_pad_adc_data_8.u_pad pad ) ( IO_BOND_u_pad_adc_data_8.u_pad pad ) + USE SIGNAL ;
    - adc_data[9] ( PIN adc_data[9] ) ( u_pad_adc_data_9.u_pad pad ) ( IO_BOND_u_pad_adc_data_9.u_pad pad ) + USE SIGNAL ;
    - adc_frame ( PIN adc_frame ) ( u_pad_adc_frame.u_pad pad ) ( IO_BOND_u_pad_adc_frame.u_pad pad ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core.u_pad pad ) ( IO_BOND_u_pad_clk_core.u_pad pad ) + USE SIGNAL ;
    - dac_clk ( PIN dac_clk ) ( u_pad_dac_clk.u_pad pad ) ( IO_BOND_u_pad_dac_clk.u_pad pad ) + USE SIGNAL ;
    - dac_data[0] ( PIN dac_data[0] ) ( u_pad_dac_data_0.u_pad pad ) ( IO_BOND_u_pad_dac_data_0.u_pad pad ) + USE SIGNAL ;
    - dac_data[10] ( PIN dac_data[10] ) ( u_pad_dac_data_10.u_pad pad ) ( IO_BOND_u_pad_dac_data_10.u_pad pad ) + USE SIGNAL ;
    - dac_data[11] ( PIN dac_data[11] ) ( u_pad_dac_data_11.u_pad pad ) ( IO_BOND_u_pad_dac_data_11.u_pad pad ) + USE SIGNAL ;
    - dac_data[1] ( PIN dac_data[1] ) ( u_pad_dac_data_1.u_pad pad ) ( IO_BOND_u_pad_dac_data_1.u_pad pad ) + USE SIGNAL ;
    - dac_data[2] ( PIN dac_data[2] ) ( u_pad_dac_data_2.u_pad pad ) ( IO_BOND_u_pad_dac_data_2.u_pad pad ) + USE SIGNAL ;
    - dac_data[3] ( PIN dac_data[3] ) ( u_pad_dac_data_3.u_pad pad ) ( IO_BOND_u_pad_dac_data_3.u_pad pad ) + USE SIGNAL ;
    - dac_data[4] ( PIN dac_data[4] ) ( u_pad_dac_data_4.u_pad pad ) ( IO_BOND_u_pad_dac_data_4.u_pad pad ) + USE SIGNAL ;
    - dac_data[5] ( PIN dac_data[5] ) ( u_pad_dac_data_5.u_pad pad ) ( IO_BOND_u_pad_dac_data_5.u_pad pad ) + USE SIGNAL ;
    - dac_data[6] ( PIN dac_data[6] ) ( u_pad_dac_data_6.u_pad pad ) ( IO_BOND_u_pad_dac_data_6.u_pad pad ) + USE SIGNAL ;
    - dac_data[7] ( PIN dac_data[7] ) ( u_pad_dac_data_7.u_pad pad ) ( IO_BOND_u_pad_dac_data_7.u_pad pad ) + USE SIGNAL ;
    - dac_data[8] ( PIN dac_data[8] ) ( u_pad_dac_data_8.u_pad pad ) ( IO_BOND_u_pad_dac_data_8.u_pad pad ) + USE SIGNAL ;
    - dac_data[9] ( PIN dac_data[9] ) ( u_pad_dac_data_9.u_pad pad ) ( IO_BOND_u_pad_dac_data_9.u_pad pad ) + USE SIGNAL ;
    - dac_frame ( PIN dac_frame ) ( u_pad_dac_frame.u_pad pad ) ( IO_BOND_u_pad_dac_frame.u_pad pad ) + USE SIGNAL ;
    - irq ( PIN irq ) ( u_pad_irq.u_pad pad ) ( IO_BOND_u_pad_irq.u_pad pad ) + USE SIGNAL ;
    - li_clk ( PIN li_clk ) ( u_pad_li_clk.u_pad pad ) ( IO_BOND_u_pad_li_clk.u_pad pad ) + USE SIGNAL ;
    - li_data[0] ( PIN li_data[0] ) ( u_pad_li_data_0.u_pad pad ) ( IO_BOND_u_pad_li_data_0.u_pad pad ) + USE SIGNAL ;
    - li_data[10] ( PIN li_data[10] ) ( u_pad_li_data_10.u_pad pad ) ( IO_BOND_u_pad_li_data_10.u_pad pad ) + USE SIGNAL ;
    - li_data[11] ( PIN li_data[11] ) ( u_pad_li_data_11.u_pad pad ) ( IO_BOND_u_pad_li_data_11.u_pad pad ) + USE SIGNAL ;
    - li_data[1] ( PIN li_data[1] ) ( u_pad_li_data_1.u_pad pad ) ( IO_BOND_u_pad_li_data_1.u_pad pad ) + USE SIGNAL ;
    - li_data[2] ( PIN li_data[2] ) ( u_pad_li_data_2.u_pad pad ) ( IO_BOND_u_pad_li_data_2.u_pad pad ) + USE SIGNAL ;
    - li_data[3] ( PIN li_data[3] ) ( u_pad_li_data_3.u_pad pad ) ( IO_BOND_u_pad_li_data_3.u_pad pad ) + USE SIGNAL ;
    - li_data[4] ( PIN li_data[4] ) ( u_pad_li_data_4.u_pad pad ) ( IO_BOND_u_pad_li_data_4.u_pad pad ) + USE SIGNAL ;
    - li_data[5] ( PIN li_data[5] ) ( u_pad_li_data_5.u_pad pad ) ( IO_BOND_u_pad_li_data_5.u_pad pad ) + USE SIGNAL ;
    - li_data[6] ( PIN li_data[6] ) ( u_pad_li_data_6.u_pad pad ) ( IO_BOND_u_pad_li_data_6.u_pad pad ) + USE SIGNAL ;
    - li_data[7] ( PIN li_data[7] ) ( u_pad_li_data_7.u_pad pad ) ( IO_BOND_u_pad_li_data_7.u_pad pad ) + USE SIGNAL ;
    - li_data[8] ( PIN li_data[8] ) ( u_pad_li_data_8.u_pad pad ) ( IO_BOND_u_pad_li_data_8.u_pad pad ) + USE SIGNAL ;
    - li_data[9] ( PIN li_data[9] ) ( u_pad_li_data_9.u_pad pad ) ( IO_BOND_u_pad_li_data_9.u_pad pad ) + USE SIGNAL ;
    - lo_clk ( PIN lo_clk ) ( u_pad_lo_clk.u_pad pad ) ( IO_BOND_u_pad_lo_clk.u_pad pad ) + USE SIGNAL ;
    - lo_data[0] ( PIN lo_data[0] ) ( u_pad_lo_data_0.u_pad pad ) ( IO_BOND_u_pad_lo_data_0.u_pad pad ) + USE SIGNAL ;
    - lo_data[10] ( PIN lo_data[10] ) ( u_pad_lo_data_10.u_pad pad ) ( IO_BOND_u_pad_lo_data_10.u_pad pad ) + USE SIGNAL ;
    - lo_data[11] ( PIN lo_data[11] ) ( u_pad_lo_data_11.u_pad pad ) ( IO_BOND_u_pad_lo_data_11.u_pad pad ) + USE SIGNAL ;
    - lo_data[1] ( PIN lo_data[1] ) ( u_pad_lo_data_1.u_pad pad ) ( IO_BOND_u_pad_lo_data_1.u_pad pad ) + USE SIGNAL ;
    - lo_data[2] ( PIN lo_data[2] ) ( u_pad_lo_data_2.u_pad pad ) ( IO_BOND_u_pad_lo_data_2.u_pad pad ) + USE SIGNAL ;
    - lo_data[3] ( PIN lo_data[3] ) ( u_pad_lo_data_3.u_pad pad ) ( IO_BOND_u_pad_lo_data_3.u_pad pad ) + USE SIGNAL ;
    - lo_data[4] ( PIN lo_data[4] ) ( u_pad_lo_data_4.u_pad pad ) ( IO_BOND_u_pad_lo_data_4.u_pad pad ) + USE SIGNAL ;
    - lo_data[5] ( PIN lo_data[5] ) ( u_pad_lo_data_5.u_pad pad ) ( IO_BOND_u_pad_lo_data_5.u_pad pad ) + USE SIGNAL ;
    - lo_data[6] ( PIN lo_data[6] ) ( u_pad_lo_data_6.u_pad pad ) ( IO_BOND_u_pad_lo_data_6.u_pad pad ) + USE SIGNAL ;
    - lo_data[7] ( PIN lo_data[7] ) ( u_pad_lo_data_7.u_pad pad ) ( IO_BOND_u_pad_lo_data_7.u_pad pad ) + USE SIGNAL ;
    - lo_data[8] ( PIN lo_data[8] ) ( u_pad_lo_data_8.u_pad pad ) ( IO_BOND_u_pad_lo_data_8.u_pad pad ) + USE SIGNAL ;
    - lo_data[9] ( PIN lo_data[9] ) ( u_pad_lo_data_9.u_pad pad ) ( IO_BOND_u_pad_lo_data_9.u_pad pad ) + USE SIGNAL ;
    - lock ( PIN lock ) ( u_pad_lock.u_pad pad ) ( IO_BOND_u_pad_lock.u_pad pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n.u_pad pad ) ( IO_BOND_u_pad_rst_n.u_pad pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_pad pad ) ( IO_BOND_u_pad_scan_en.u_pad pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n.u_pad pad ) ( IO_BOND_u_pad_spi_cs_n.u_pad pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso.u_pad pad ) ( IO_BOND_u_pad_spi_miso.u_pad pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi.u_pad pad ) ( IO_BOND_u_pad_spi_mosi.u_pad pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk.u_pad pad ) ( IO_BOND_u_pad_spi_sclk.u_pad pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode.u_pad pad ) ( IO_BOND_u_pad_test_mode.u_pad pad ) + USE SIGNAL ;
    - vcxo_clk ( PIN vcxo_clk ) ( u_pad_vcxo_clk.u_pad pad ) ( IO_BOND_u_pad_vcxo_clk.u_pad pad ) + USE SIGNAL ;
    - vcxo_ctl ( PIN vcxo_ctl ) ( u_pad_vcxo_ctl.u_pad pad ) ( IO_BOND_u_pad_vcxo_ctl.u_pad pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
