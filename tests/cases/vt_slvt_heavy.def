# ============================================================================
# vt_slvt_heavy.def : placed cells with 30% SLVT among logic
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccpe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 10800 ) ;
COMPONENTS 30 ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_logic_2 NOR2x1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_logic_3 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_logic_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_logic_5 AO22x1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - u_logic_6 XOR2x1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_logic_7 NAND2x1_ASAP7_75t_SL + PLACED ( 7560 0 ) N ;
    - u_logic_8 INVx2_ASAP7_75t_SL + PLACED ( 8640 0 ) N ;
    - u_logic_9 BUFx4_ASAP7_75t_SL + PLACED ( 9720 0 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 10800 1080 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 11016 1080 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 11232 1080 ) FS ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 11448 1080 ) FS ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 11664 1080 ) FS ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 11880 1080 ) FS ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 12096 1080 ) FS ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + PLACED ( 12312 1080 ) FS ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + PLACED ( 12528 1080 ) FS ;
    - FILLER_9 FILLERxp5_ASAP7_75t_R + PLACED ( 12744 1080 ) FS ;
    - FILLER_10 FILLERxp5_ASAP7_75t_R + PLACED ( 12960 1080 ) FS ;
    - FILLER_11 FILLERxp5_ASAP7_75t_R + PLACED ( 13176 1080 ) FS ;
    - FILLER_12 FILLERxp5_ASAP7_75t_R + PLACED ( 13392 1080 ) FS ;
    - FILLER_13 FILLERxp5_ASAP7_75t_R + PLACED ( 13608 1080 ) FS ;
    - FILLER_14 FILLERxp5_ASAP7_75t_R + PLACED ( 13824 1080 ) FS ;
    - FILLER_15 FILLERxp5_ASAP7_75t_R + PLACED ( 14040 1080 ) FS ;
    - FILLER_16 FILLERxp5_ASAP7_75t_R + PLACED ( 14256 1080 ) FS ;
    - FILLER_17 FILLERxp5_ASAP7_75t_R + PLACED ( 14472 1080 ) FS ;
    - FILLER_18 FILLERxp5_ASAP7_75t_R + PLACED ( 14688 1080 ) FS ;
    - FILLER_19 FILLERxp5_ASAP7_75t_R + PLACED ( 14904 1080 ) FS ;
END COMPONENTS
END DESIGN
