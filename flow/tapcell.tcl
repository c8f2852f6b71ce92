source [file join [file dirname [info script]] load.tcl]
load_stage $results/2_pdn.odb

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0
global_connect

save_stage 3_tapcell
