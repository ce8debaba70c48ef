# ------------------------------------------------------------------
# final.def      one hold buffer, within the total budget
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN massasauga_tas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 40 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u_core._0005_ AND2x2_ASAP7_75t_L + PLACED ( 4968 1080 ) N ;
    - u_core._0006_ AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_core._0007_ AND2x2_ASAP7_75t_L + PLACED ( 5832 1080 ) N ;
    - u_core._0008_ AND2x2_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - u_core._0009_ AND2x2_ASAP7_75t_L + PLACED ( 6696 1080 ) N ;
    - u_core._0010_ AND2x2_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - u_core._0011_ AND2x2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_core._0012_ AND2x2_ASAP7_75t_L + PLACED ( 7992 1080 ) N ;
    - u_core._0013_ AND2x2_ASAP7_75t_L + PLACED ( 8424 1080 ) N ;
    - u_core._0014_ AND2x2_ASAP7_75t_L + PLACED ( 8856 1080 ) N ;
    - u_core._0015_ AND2x2_ASAP7_75t_L + PLACED ( 9288 1080 ) N ;
    - u_core._0016_ AND2x2_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - u_core._0017_ AND2x2_ASAP7_75t_L + PLACED ( 10152 1080 ) N ;
    - u_core._0018_ AND2x2_ASAP7_75t_L + PLACED ( 10584 1080 ) N ;
    - u_core._0019_ AND2x2_ASAP7_75t_L + PLACED ( 11016 1080 ) N ;
    - u_core._0020_ AND2x2_ASAP7_75t_L + PLACED ( 11448 1080 ) N ;
    - u_core._0021_ AND2x2_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - u_core._0022_ AND2x2_ASAP7_75t_L + PLACED ( 12312 1080 ) N ;
    - u_core._0023_ AND2x2_ASAP7_75t_L + PLACED ( 12744 1080 ) N ;
    - u_core._0024_ AND2x2_ASAP7_75t_L + PLACED ( 13176 1080 ) N ;
    - u_core._0025_ AND2x2_ASAP7_75t_L + PLACED ( 13608 1080 ) N ;
    - u_core._0026_ AND2x2_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - u_core._0027_ AND2x2_ASAP7_75t_L + PLACED ( 14472 1080 ) N ;
    - u_core._0028_ AND2x2_ASAP7_75t_L + PLACED ( 14904 1080 ) N ;
    - u_core._0029_ AND2x2_ASAP7_75t_L + PLACED ( 15336 1080 ) N ;
    - u_core._0030_ AND2x2_ASAP7_75t_L + PLACED ( 15768 1080 ) N ;
    - u_core._0031_ AND2x2_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
    - u_core._0032_ AND2x2_ASAP7_75t_L + PLACED ( 16632 1080 ) N ;
    - u_core._0033_ AND2x2_ASAP7_75t_L + PLACED ( 17064 1080 ) N ;
    - u_core._0034_ AND2x2_ASAP7_75t_L + PLACED ( 17496 1080 ) N ;
    - u_core._0035_ AND2x2_ASAP7_75t_L + PLACED ( 17928 1080 ) N ;
    - u_core._0036_ AND2x2_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_core._0037_ AND2x2_ASAP7_75t_L + PLACED ( 1512 1350 ) N ;
    - u_core._0038_ AND2x2_ASAP7_75t_L + PLACED ( 1944 1350 ) N ;
    - u_core._0039_ AND2x2_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2808 1350 ) N ;
END COMPONENTS
END DESIGN
