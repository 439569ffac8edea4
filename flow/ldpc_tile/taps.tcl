# Well taps and row ends

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_macros

# Rows stop 2 um short of every macro, which is the macros' keep-out
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 \
  -halo_width_x 2 \
  -halo_width_y 2

save_stage 5_taps
