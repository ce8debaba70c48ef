# ------------------------------------------------------------------
# final.def      SLVT cells over their share
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN massasauga_tas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 35 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_core._0000_ INVx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - u_core._0001_ INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_core._0002_ INVx1_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
    - u_core._0003_ INVx1_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
    - u_core._0004_ INVx1_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - u_core._0005_ INVx1_ASAP7_75t_L + PLACED ( 4968 1080 ) N ;
    - u_core._0006_ INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_core._0007_ INVx1_ASAP7_75t_L + PLACED ( 5832 1080 ) N ;
    - u_core._0008_ INVx1_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - u_core._0009_ INVx1_ASAP7_75t_L + PLACED ( 6696 1080 ) N ;
    - u_core._0010_ INVx1_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - u_core._0011_ INVx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_core._0012_ INVx1_ASAP7_75t_L + PLACED ( 7992 1080 ) N ;
    - u_core._0013_ INVx1_ASAP7_75t_L + PLACED ( 8424 1080 ) N ;
    - u_core._0014_ INVx1_ASAP7_75t_L + PLACED ( 8856 1080 ) N ;
    - u_core._0015_ INVx1_ASAP7_75t_L + PLACED ( 9288 1080 ) N ;
    - u_core._0016_ INVx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - u_core._0017_ INVx1_ASAP7_75t_L + PLACED ( 10152 1080 ) N ;
    - u_core._0018_ INVx1_ASAP7_75t_SL + PLACED ( 10584 1080 ) N ;
    - u_core._0019_ INVx1_ASAP7_75t_SL + PLACED ( 11016 1080 ) N ;
    - u_core._0020_ INVx1_ASAP7_75t_SL + PLACED ( 11448 1080 ) N ;
    - u_core._0021_ INVx1_ASAP7_75t_SL + PLACED ( 11880 1080 ) N ;
    - u_core._0022_ INVx1_ASAP7_75t_SL + PLACED ( 12312 1080 ) N ;
    - u_core._0023_ INVx1_ASAP7_75t_SL + PLACED ( 12744 1080 ) N ;
    - u_core._0024_ INVx1_ASAP7_75t_SL + PLACED ( 13176 1080 ) N ;
    - u_core._0025_ INVx1_ASAP7_75t_SL + PLACED ( 13608 1080 ) N ;
    - u_core._0026_ INVx1_ASAP7_75t_SL + PLACED ( 14040 1080 ) N ;
    - u_core._0027_ INVx1_ASAP7_75t_SL + PLACED ( 14472 1080 ) N ;
    - u_core._0028_ INVx1_ASAP7_75t_SL + PLACED ( 14904 1080 ) N ;
    - u_core._0029_ INVx1_ASAP7_75t_SL + PLACED ( 15336 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 15768 1080 ) N ;
END COMPONENTS
END DESIGN
