# Layout picture from a stage's DEF, drawn by OpenROAD's viewer

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Macros, pins and the density of the standard cells. The supply wires
# would hide the placement, and single cells are too small to show.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -display_option {"Heat Maps/Placement Density" true} \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

# Routing demand estimated from the nets' boxes
if {[info exists ::env(PICTURE_RUDY_PNG)]} {
  save_image {*}$options -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_RUDY_PNG)
}
