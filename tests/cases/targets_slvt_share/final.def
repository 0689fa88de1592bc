VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN huaraz_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 14 ;
    - u_chq0\/grant_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_chq0\/grant_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3510 2160 ) N ;
    - u_chq0\/grant_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 4860 2160 ) N ;
    - u_chq0\/grant_buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 6210 2160 ) N ;
    - u_chq0\/select_0 NAND2x1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_chq0\/select_1 NAND2x1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - u_chq0\/select_2 NAND2x1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - u_chq0\/select_3 NAND2x1_ASAP7_75t_R + PLACED ( 11610 2160 ) N ;
    - u_chq0\/select_4 NAND2x1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - u_chq0\/select_5 NAND2x1_ASAP7_75t_R + PLACED ( 14310 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 17010 2160 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
    - u_chq0\/u_payload_host\/u_mem fakeregfile_32x46 + PLACED ( 19710 2160 ) N ;
END COMPONENTS
END DESIGN
