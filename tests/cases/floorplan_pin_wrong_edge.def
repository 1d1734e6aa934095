# written by tests/cases/make_floorplan_cases.py from the floorplan stage's DEF, with rpt_valid moved to the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ortler_nbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3126000 1954000 ) ;
ROW ROW_BOTTOM CoreSite 20160 22680 N DO 6428 BY 1 STEP 480 0 ;
ROW ROW_TOP CoreSite 20160 1927800 N DO 6428 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_cap_mem0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 22680 ) FS + HALO 20000 20000 20000 20000 ;
    - u_cap_mem1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 766080 22680 ) FS + HALO 20000 20000 20000 20000 ;
    - u_cap_mem2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 343980 ) N + HALO 20000 20000 20000 20000 ;
    - u_cap_mem3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 766080 343980 ) N + HALO 20000 20000 20000 20000 ;
    - u_history.u_hist_mem0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2320800 1466640 ) N + HALO 20000 20000 20000 20000 ;
    - u_history.u_hist_mem1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2320800 1194480 ) N + HALO 20000 20000 20000 20000 ;
    - u_history.u_hist_mem2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2320800 922320 ) N + HALO 20000 20000 20000 20000 ;
    - u_peak_merge.u_peak_mem0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1456320 1738800 ) N + HALO 20000 20000 20000 20000 ;
    - u_peak_merge.u_peak_mem1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2320800 1738800 ) N + HALO 20000 20000 20000 20000 ;
    - u_search_control.u_hyp_mem.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 591840 1738800 ) N + HALO 20000 20000 20000 20000 ;
    - u_search_control.u_uw_mem.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 95040 1810620 ) N + HALO 20000 20000 20000 20000 ;
END COMPONENTS
PINS 281 ;
    - ahb_haddr[0] + NET ahb_haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2307840 500 ) N ;
    - ahb_haddr[10] + NET ahb_haddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2347680 500 ) N ;
    - ahb_haddr[11] + NET ahb_haddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2352000 500 ) N ;
    - ahb_haddr[12] + NET ahb_haddr[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2355840 500 ) N ;
    - ahb_haddr[13] + NET ahb_haddr[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2359680 500 ) N ;
    - ahb_haddr[14] + NET ahb_haddr[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2364000 500 ) N ;
    - ahb_haddr[15] + NET ahb_haddr[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2367840 500 ) N ;
    - ahb_haddr[16] + NET ahb_haddr[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2371680 500 ) N ;
    - ahb_haddr[17] + NET ahb_haddr[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2376000 500 ) N ;
    - ahb_haddr[18] + NET ahb_haddr[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2379840 500 ) N ;
    - ahb_haddr[19] + NET ahb_haddr[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2383680 500 ) N ;
    - ahb_haddr[1] + NET ahb_haddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2311680 500 ) N ;
    - ahb_haddr[20] + NET ahb_haddr[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2388000 500 ) N ;
    - ahb_haddr[21] + NET ahb_haddr[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2391840 500 ) N ;
    - ahb_haddr[22] + NET ahb_haddr[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2395680 500 ) N ;
    - ahb_haddr[23] + NET ahb_haddr[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2400000 500 ) N ;
    - ahb_haddr[24] + NET ahb_haddr[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2403840 500 ) N ;
    - ahb_haddr[25] + NET ahb_haddr[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2407680 500 ) N ;
    - ahb_haddr[26] + NET ahb_haddr[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2412000 500 ) N ;
    - ahb_haddr[27] + NET ahb_haddr[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2415840 500 ) N ;
    - ahb_haddr[28] + NET ahb_haddr[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2419680 500 ) N ;
    - ahb_haddr[29] + NET ahb_haddr[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2424000 500 ) N ;
    - ahb_haddr[2] + NET ahb_haddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2316000 500 ) N ;
    - ahb_haddr[30] + NET ahb_haddr[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2427840 500 ) N ;
    - ahb_haddr[31] + NET ahb_haddr[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2431680 500 ) N ;
    - ahb_haddr[3] + NET ahb_haddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2319840 500 ) N ;
    - ahb_haddr[4] + NET ahb_haddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2323680 500 ) N ;
    - ahb_haddr[5] + NET ahb_haddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2328000 500 ) N ;
    - ahb_haddr[6] + NET ahb_haddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2331840 500 ) N ;
    - ahb_haddr[7] + NET ahb_haddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2335680 500 ) N ;
    - ahb_haddr[8] + NET ahb_haddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2340000 500 ) N ;
    - ahb_haddr[9] + NET ahb_haddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2343840 500 ) N ;
    - ahb_hburst[0] + NET ahb_hburst[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2460000 500 ) N ;
    - ahb_hburst[1] + NET ahb_hburst[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2463840 500 ) N ;
    - ahb_hburst[2] + NET ahb_hburst[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2467680 500 ) N ;
    - ahb_hmastlock + NET ahb_hmastlock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2487840 500 ) N ;
    - ahb_hprot[0] + NET ahb_hprot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2472000 500 ) N ;
    - ahb_hprot[1] + NET ahb_hprot[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2475840 500 ) N ;
    - ahb_hprot[2] + NET ahb_hprot[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2479680 500 ) N ;
    - ahb_hprot[3] + NET ahb_hprot[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2484000 500 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2631840 500 ) N ;
    - ahb_hrdata[10] + NET ahb_hrdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2671680 500 ) N ;
    - ahb_hrdata[11] + NET ahb_hrdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2676000 500 ) N ;
    - ahb_hrdata[12] + NET ahb_hrdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2679840 500 ) N ;
    - ahb_hrdata[13] + NET ahb_hrdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2683680 500 ) N ;
    - ahb_hrdata[14] + NET ahb_hrdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2688000 500 ) N ;
    - ahb_hrdata[15] + NET ahb_hrdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2691840 500 ) N ;
    - ahb_hrdata[16] + NET ahb_hrdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2695680 500 ) N ;
    - ahb_hrdata[17] + NET ahb_hrdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2700000 500 ) N ;
    - ahb_hrdata[18] + NET ahb_hrdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2703840 500 ) N ;
    - ahb_hrdata[19] + NET ahb_hrdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2707680 500 ) N ;
    - ahb_hrdata[1] + NET ahb_hrdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2635680 500 ) N ;
    - ahb_hrdata[20] + NET ahb_hrdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2712000 500 ) N ;
    - ahb_hrdata[21] + NET ahb_hrdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2715840 500 ) N ;
    - ahb_hrdata[22] + NET ahb_hrdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2719680 500 ) N ;
    - ahb_hrdata[23] + NET ahb_hrdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2724000 500 ) N ;
    - ahb_hrdata[24] + NET ahb_hrdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2727840 500 ) N ;
    - ahb_hrdata[25] + NET ahb_hrdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2731680 500 ) N ;
    - ahb_hrdata[26] + NET ahb_hrdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2736000 500 ) N ;
    - ahb_hrdata[27] + NET ahb_hrdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2739840 500 ) N ;
    - ahb_hrdata[28] + NET ahb_hrdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2743680 500 ) N ;
    - ahb_hrdata[29] + NET ahb_hrdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2748000 500 ) N ;
    - ahb_hrdata[2] + NET ahb_hrdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2640000 500 ) N ;
    - ahb_hrdata[30] + NET ahb_hrdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2751840 500 ) N ;
    - ahb_hrdata[31] + NET ahb_hrdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2755680 500 ) N ;
    - ahb_hrdata[3] + NET ahb_hrdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2643840 500 ) N ;
    - ahb_hrdata[4] + NET ahb_hrdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2647680 500 ) N ;
    - ahb_hrdata[5] + NET ahb_hrdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2652000 500 ) N ;
    - ahb_hrdata[6] + NET ahb_hrdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2655840 500 ) N ;
    - ahb_hrdata[7] + NET ahb_hrdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2659680 500 ) N ;
    - ahb_hrdata[8] + NET ahb_hrdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2664000 500 ) N ;
    - ahb_hrdata[9] + NET ahb_hrdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2667840 500 ) N ;
    - ahb_hready + NET ahb_hready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2619840 500 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2623680 500 ) N ;
    - ahb_hresp + NET ahb_hresp + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2628000 500 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2304000 500 ) N ;
    - ahb_hsize[0] + NET ahb_hsize[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2448000 500 ) N ;
    - ahb_hsize[1] + NET ahb_hsize[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2451840 500 ) N ;
    - ahb_hsize[2] + NET ahb_hsize[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2455680 500 ) N ;
    - ahb_htrans[0] + NET ahb_htrans[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2436000 500 ) N ;
    - ahb_htrans[1] + NET ahb_htrans[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2439840 500 ) N ;
    - ahb_hwdata[0] + NET ahb_hwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2491680 500 ) N ;
    - ahb_hwdata[10] + NET ahb_hwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2532000 500 ) N ;
    - ahb_hwdata[11] + NET ahb_hwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2535840 500 ) N ;
    - ahb_hwdata[12] + NET ahb_hwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2539680 500 ) N ;
    - ahb_hwdata[13] + NET ahb_hwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2544000 500 ) N ;
    - ahb_hwdata[14] + NET ahb_hwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2547840 500 ) N ;
    - ahb_hwdata[15] + NET ahb_hwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2551680 500 ) N ;
    - ahb_hwdata[16] + NET ahb_hwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2556000 500 ) N ;
    - ahb_hwdata[17] + NET ahb_hwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2559840 500 ) N ;
    - ahb_hwdata[18] + NET ahb_hwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2563680 500 ) N ;
    - ahb_hwdata[19] + NET ahb_hwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2568000 500 ) N ;
    - ahb_hwdata[1] + NET ahb_hwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2496000 500 ) N ;
    - ahb_hwdata[20] + NET ahb_hwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2571840 500 ) N ;
    - ahb_hwdata[21] + NET ahb_hwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2575680 500 ) N ;
    - ahb_hwdata[22] + NET ahb_hwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2580000 500 ) N ;
    - ahb_hwdata[23] + NET ahb_hwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2583840 500 ) N ;
    - ahb_hwdata[24] + NET ahb_hwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2587680 500 ) N ;
    - ahb_hwdata[25] + NET ahb_hwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2592000 500 ) N ;
    - ahb_hwdata[26] + NET ahb_hwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2595840 500 ) N ;
    - ahb_hwdata[27] + NET ahb_hwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2599680 500 ) N ;
    - ahb_hwdata[28] + NET ahb_hwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2604000 500 ) N ;
    - ahb_hwdata[29] + NET ahb_hwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2607840 500 ) N ;
    - ahb_hwdata[2] + NET ahb_hwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2499840 500 ) N ;
    - ahb_hwdata[30] + NET ahb_hwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2611680 500 ) N ;
    - ahb_hwdata[31] + NET ahb_hwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2616000 500 ) N ;
    - ahb_hwdata[3] + NET ahb_hwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2503680 500 ) N ;
    - ahb_hwdata[4] + NET ahb_hwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2508000 500 ) N ;
    - ahb_hwdata[5] + NET ahb_hwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2511840 500 ) N ;
    - ahb_hwdata[6] + NET ahb_hwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2515680 500 ) N ;
    - ahb_hwdata[7] + NET ahb_hwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2520000 500 ) N ;
    - ahb_hwdata[8] + NET ahb_hwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2523840 500 ) N ;
    - ahb_hwdata[9] + NET ahb_hwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2527680 500 ) N ;
    - ahb_hwrite + NET ahb_hwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2443680 500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 961800 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 901740 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 2299680 500 ) N ;
    - fab_rst_n + NET fab_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 921900 ) N ;
    - iq_i[0] + NET iq_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1483680 500 ) N ;
    - iq_i[10] + NET iq_i[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1524000 500 ) N ;
    - iq_i[11] + NET iq_i[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1527840 500 ) N ;
    - iq_i[1] + NET iq_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1488000 500 ) N ;
    - iq_i[2] + NET iq_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1491840 500 ) N ;
    - iq_i[3] + NET iq_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1495680 500 ) N ;
    - iq_i[4] + NET iq_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1500000 500 ) N ;
    - iq_i[5] + NET iq_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1503840 500 ) N ;
    - iq_i[6] + NET iq_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1507680 500 ) N ;
    - iq_i[7] + NET iq_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1512000 500 ) N ;
    - iq_i[8] + NET iq_i[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1515840 500 ) N ;
    - iq_i[9] + NET iq_i[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1519680 500 ) N ;
    - iq_q[0] + NET iq_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1531680 500 ) N ;
    - iq_q[10] + NET iq_q[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1572000 500 ) N ;
    - iq_q[11] + NET iq_q[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1575840 500 ) N ;
    - iq_q[1] + NET iq_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1536000 500 ) N ;
    - iq_q[2] + NET iq_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1539840 500 ) N ;
    - iq_q[3] + NET iq_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1543680 500 ) N ;
    - iq_q[4] + NET iq_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1548000 500 ) N ;
    - iq_q[5] + NET iq_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1551840 500 ) N ;
    - iq_q[6] + NET iq_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1555680 500 ) N ;
    - iq_q[7] + NET iq_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1560000 500 ) N ;
    - iq_q[8] + NET iq_q[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1563840 500 ) N ;
    - iq_q[9] + NET iq_q[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1567680 500 ) N ;
    - iq_slot + NET iq_slot + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1584000 500 ) N ;
    - iq_valid + NET iq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1579680 500 ) N ;
    - rpt_data[0] + NET rpt_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1699680 500 ) N ;
    - rpt_data[10] + NET rpt_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1740000 500 ) N ;
    - rpt_data[11] + NET rpt_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1743840 500 ) N ;
    - rpt_data[12] + NET rpt_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1747680 500 ) N ;
    - rpt_data[13] + NET rpt_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1752000 500 ) N ;
    - rpt_data[14] + NET rpt_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1755840 500 ) N ;
    - rpt_data[15] + NET rpt_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1759680 500 ) N ;
    - rpt_data[16] + NET rpt_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1764000 500 ) N ;
    - rpt_data[17] + NET rpt_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1767840 500 ) N ;
    - rpt_data[18] + NET rpt_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1771680 500 ) N ;
    - rpt_data[19] + NET rpt_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1776000 500 ) N ;
    - rpt_data[1] + NET rpt_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1704000 500 ) N ;
    - rpt_data[20] + NET rpt_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1779840 500 ) N ;
    - rpt_data[21] + NET rpt_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1783680 500 ) N ;
    - rpt_data[22] + NET rpt_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1788000 500 ) N ;
    - rpt_data[23] + NET rpt_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1791840 500 ) N ;
    - rpt_data[24] + NET rpt_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1795680 500 ) N ;
    - rpt_data[25] + NET rpt_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1800000 500 ) N ;
    - rpt_data[26] + NET rpt_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1803840 500 ) N ;
    - rpt_data[27] + NET rpt_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1807680 500 ) N ;
    - rpt_data[28] + NET rpt_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1812000 500 ) N ;
    - rpt_data[29] + NET rpt_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1815840 500 ) N ;
    - rpt_data[2] + NET rpt_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1707840 500 ) N ;
    - rpt_data[30] + NET rpt_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1819680 500 ) N ;
    - rpt_data[31] + NET rpt_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1824000 500 ) N ;
    - rpt_data[32] + NET rpt_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1827840 500 ) N ;
    - rpt_data[33] + NET rpt_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1831680 500 ) N ;
    - rpt_data[34] + NET rpt_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1836000 500 ) N ;
    - rpt_data[35] + NET rpt_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1839840 500 ) N ;
    - rpt_data[36] + NET rpt_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1843680 500 ) N ;
    - rpt_data[37] + NET rpt_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1848000 500 ) N ;
    - rpt_data[38] + NET rpt_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1851840 500 ) N ;
    - rpt_data[39] + NET rpt_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1855680 500 ) N ;
    - rpt_data[3] + NET rpt_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1711680 500 ) N ;
    - rpt_data[40] + NET rpt_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1860000 500 ) N ;
    - rpt_data[41] + NET rpt_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1863840 500 ) N ;
    - rpt_data[42] + NET rpt_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1867680 500 ) N ;
    - rpt_data[43] + NET rpt_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1872000 500 ) N ;
    - rpt_data[44] + NET rpt_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1875840 500 ) N ;
    - rpt_data[45] + NET rpt_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1879680 500 ) N ;
    - rpt_data[46] + NET rpt_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1884000 500 ) N ;
    - rpt_data[47] + NET rpt_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1887840 500 ) N ;
    - rpt_data[48] + NET rpt_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1891680 500 ) N ;
    - rpt_data[49] + NET rpt_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1896000 500 ) N ;
    - rpt_data[4] + NET rpt_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1716000 500 ) N ;
    - rpt_data[50] + NET rpt_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1899840 500 ) N ;
    - rpt_data[51] + NET rpt_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1903680 500 ) N ;
    - rpt_data[52] + NET rpt_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1908000 500 ) N ;
    - rpt_data[53] + NET rpt_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1911840 500 ) N ;
    - rpt_data[54] + NET rpt_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1915680 500 ) N ;
    - rpt_data[55] + NET rpt_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1920000 500 ) N ;
    - rpt_data[56] + NET rpt_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1923840 500 ) N ;
    - rpt_data[57] + NET rpt_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1927680 500 ) N ;
    - rpt_data[58] + NET rpt_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1932000 500 ) N ;
    - rpt_data[59] + NET rpt_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1935840 500 ) N ;
    - rpt_data[5] + NET rpt_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1719840 500 ) N ;
    - rpt_data[60] + NET rpt_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1939680 500 ) N ;
    - rpt_data[61] + NET rpt_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1944000 500 ) N ;
    - rpt_data[62] + NET rpt_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1947840 500 ) N ;
    - rpt_data[63] + NET rpt_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1951680 500 ) N ;
    - rpt_data[6] + NET rpt_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1723680 500 ) N ;
    - rpt_data[7] + NET rpt_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1728000 500 ) N ;
    - rpt_data[8] + NET rpt_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1731840 500 ) N ;
    - rpt_data[9] + NET rpt_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1735680 500 ) N ;
    - rpt_ready + NET rpt_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1959840 500 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1956000 1953500 ) S ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 991620 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1349880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1357860 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1437660 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1445640 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1453620 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1461600 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1470000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1477980 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1365840 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1373820 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1381800 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1389780 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1397760 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1405740 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1413720 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1421700 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1429680 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1485960 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1565760 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1573740 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1581720 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1589700 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1597680 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1605660 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1493940 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1501920 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1509900 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1517880 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1525860 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1533840 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1541820 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1549800 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1557780 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1479840 500 ) N ;
    - smp_rst_n + NET smp_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 911820 ) N ;
    - stop_ack + NET stop_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1039920 ) N ;
    - stop_req + NET stop_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1031940 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1341900 ) N ;
    - tune_ack + NET tune_ack + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1309980 ) N ;
    - tune_beam[0] + NET tune_beam[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1069740 ) N ;
    - tune_beam[1] + NET tune_beam[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1077720 ) N ;
    - tune_beam[2] + NET tune_beam[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1085700 ) N ;
    - tune_beam[3] + NET tune_beam[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1093680 ) N ;
    - tune_beam[4] + NET tune_beam[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1101660 ) N ;
    - tune_beam[5] + NET tune_beam[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1109640 ) N ;
    - tune_freq[0] + NET tune_freq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1117620 ) N ;
    - tune_freq[10] + NET tune_freq[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1197840 ) N ;
    - tune_freq[11] + NET tune_freq[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1205820 ) N ;
    - tune_freq[12] + NET tune_freq[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1213800 ) N ;
    - tune_freq[13] + NET tune_freq[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1221780 ) N ;
    - tune_freq[14] + NET tune_freq[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1229760 ) N ;
    - tune_freq[15] + NET tune_freq[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1237740 ) N ;
    - tune_freq[16] + NET tune_freq[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1245720 ) N ;
    - tune_freq[17] + NET tune_freq[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1253700 ) N ;
    - tune_freq[18] + NET tune_freq[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1261680 ) N ;
    - tune_freq[19] + NET tune_freq[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1269660 ) N ;
    - tune_freq[1] + NET tune_freq[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1125600 ) N ;
    - tune_freq[20] + NET tune_freq[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1277640 ) N ;
    - tune_freq[21] + NET tune_freq[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1285620 ) N ;
    - tune_freq[22] + NET tune_freq[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1293600 ) N ;
    - tune_freq[23] + NET tune_freq[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1302000 ) N ;
    - tune_freq[2] + NET tune_freq[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1134000 ) N ;
    - tune_freq[3] + NET tune_freq[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1141980 ) N ;
    - tune_freq[4] + NET tune_freq[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1149960 ) N ;
    - tune_freq[5] + NET tune_freq[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1157940 ) N ;
    - tune_freq[6] + NET tune_freq[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1165920 ) N ;
    - tune_freq[7] + NET tune_freq[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1173900 ) N ;
    - tune_freq[8] + NET tune_freq[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1181880 ) N ;
    - tune_freq[9] + NET tune_freq[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1189860 ) N ;
    - tune_req + NET tune_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 1061760 ) N ;
END PINS
END DESIGN
