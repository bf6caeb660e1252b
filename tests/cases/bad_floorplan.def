VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kolyma_efc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2421000 4116000 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 3501 BY 1 STEP 480 0 ;
ROW ROW_891 CoreSite 370080 3738420 FS DO 3501 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_bank0.g_macro\[0\].u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1000000 1500000 ) W ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 140000 2000000 ) W ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 400320 400680 ) N ;
END COMPONENTS
NETS 2 ;
    - flop_q ( u_flop Q )
      + ROUTED TopMetal1 ( 1000000 2500000 ) ( 1200000 * ) ;
    - flop_d ( u_flop D )
      + ROUTED Metal2 ( 400000 400000 ) ( 400000 500000 ) ;
END NETS
END DESIGN
