VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN huaraz_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 21208 ) ;
COMPONENTS 22 ;
    - u_egress\/u_rf_lo\/u_mem fakeregfile_32x46 + PLACED ( 2160 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_egress\/read_gray_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_egress\/read_gray_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - u_egress\/read_gray_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_egress\/read_gray_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - u_egress\/read_gray_q\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - u_egress\/read_gray_q\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 11610 2160 ) N ;
    - u_egress\/read_gray_q\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - u_egress\/read_gray_q\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 14310 2160 ) N ;
    - u_egress\/read_gray_q\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - u_egress\/read_gray_q\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 17010 2160 ) N ;
    - u_egress\/read_gray_q\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
    - u_egress\/read_gray_q\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 19710 2160 ) N ;
    - u_egress\/read_gray_q\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 21060 2160 ) N ;
    - u_egress\/read_gray_q\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 22410 2160 ) N ;
    - u_egress\/read_gray_q\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
    - u_egress\/read_gray_q\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 25110 2160 ) N ;
    - u_egress\/read_gray_q\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 26460 2160 ) N ;
    - u_egress\/read_gray_q\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 27810 2160 ) N ;
    - u_egress\/read_gray_q\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 29160 2160 ) N ;
    - u_egress\/read_gray_q\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 30510 2160 ) N ;
END COMPONENTS
END DESIGN
