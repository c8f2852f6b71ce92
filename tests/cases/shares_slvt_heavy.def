VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bergamot_sdhc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 24000 ) ;
ROW ROW_0 asap7sc7p5t 2700 810 N DO 640 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 1080 FS DO 640 BY 1 STEP 54 0 ;
# The fault: three of the nine logic cells are SLVT.
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 2700 810 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + PLACED ( 2700 1080 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 20000 810 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_SL + PLACED ( 20000 1080 ) FS ;
    - u_regs.ctrl_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 810 ) N ;
    - u_regs.ctrl_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 810 ) N ;
    - u_regs._101_ AO32x1_ASAP7_75t_R + PLACED ( 12000 810 ) N ;
    - u_regs._102_ INVx1_ASAP7_75t_R + PLACED ( 13000 810 ) N ;
    - u_regs._103_ NAND2xp5_ASAP7_75t_L + PLACED ( 14000 810 ) N ;
    - u_regs._104_ AO21x1_ASAP7_75t_SL + PLACED ( 4000 1080 ) FS ;
    - u_regs._105_ OA211x2_ASAP7_75t_SL + PLACED ( 6000 1080 ) FS ;
    - u_regs._106_ BUFx4f_ASAP7_75t_SL + PLACED ( 8000 1080 ) FS ;
    - u_regs._107_ TIELOx1_ASAP7_75t_R + PLACED ( 10000 1080 ) FS ;
    - u_desc_buf.u_sram.u_macro fakeram7_128x64 + FIXED ( 22000 810 ) N ;
END COMPONENTS
END DESIGN
