# Bad input for scripts/check_slvt.py: 3 of 8 standard cells are SLVT (37.5%), which is
# under 25% only if the 2 tap cells, 5 fillers and decaps and the macro were counted too.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - u_nand_0 NAND2xp33_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_nand_1 NAND2xp33_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_buf_2 BUFx4_ASAP7_75t_SL
      + PLACED ( 7000 1080 ) N ;
    - gen_bank\[0\].u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 9000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 9500 1080 ) N ;
    - FILLER_2 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 10000 1080 ) N ;
    - FILLER_3 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 11000 1080 ) N ;
    - FILLER_4 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 12000 1080 ) N ;
    - u_macro fakeram_256x128 + FIXED ( 13000 5000 ) N ;
END COMPONENTS
END DESIGN
