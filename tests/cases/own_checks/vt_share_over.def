# ------------------------------------------------------------------
# vt_share_over.def
# Placed cells with 30% SLVT
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zaurak_tpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c NAND2xp33_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d NAND2xp33_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_f DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_g AO21x1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_h AO21x1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_i BUFx4_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_j BUFx4_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 11000 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
