# Die, core, rows and tracks

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# Core fixed at RTL freeze: 60% utilization of the frozen RTL's synthesized
# cells and macros, 1.5 times as wide as high, in whole groups of eight sites
# and eight rows. Typed in, so that a new synthesis moves nothing.
set core_width 427.680
set core_height 285.120

# Margin between die and core: eight rows, which is also a whole number of
# M4 tracks, so macros flush with the core edge have their pins on track
set margin 2.160
set die_width 432.000
set die_height 289.440

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_session_settings

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

save_stage 1_floorplan
