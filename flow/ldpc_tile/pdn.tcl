# Power grid: M1 and M2 rails, straps on M5 to M9, pins on M9

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pdn_grid.tcl]
open_stage 5_taps

# M8 and M9 at 1.6 um every 21.6 um here; the ECO stage lays them again,
# wider and denser, on the routed tile (top_straps.tcl)
define_supply_grid 1.6 21.6
pdngen

save_stage 6_pdn
