# ----------------------------------------------------------------------------
# vt_policy_bad.def : a regular-Vt gate that the Vt policy forbids
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kanjira_doa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_core.a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_core.b NAND2xp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_core.c BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_core.d AO21x1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_core.e INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_core.f NAND2xp5_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_core.g BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_core.h SDFHx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_core.i SDFHx1_ASAP7_75t_R + PLACED ( 0 1000 ) N ;
    - u_core.j ICGx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 4000 1000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
END COMPONENTS
END DESIGN
