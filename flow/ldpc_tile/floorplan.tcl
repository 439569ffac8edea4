# Die, core, rows and tracks

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# Core at 60% utilization of the synthesized netlist (standard cells and
# macros), 1.5 times as wide as high, rounded to whole groups of eight sites
# and eight rows. The areas are taken from the netlist until the RTL is
# frozen, and typed in here from then on.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

set utilization 0.60
set aspect 1.5
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect)}] [expr {8 * $site_width}]]
set core_height [snap [expr {$core_area / $core_width}] [expr {8 * $row_height}]]

# Margin between die and core: eight rows, which is also a whole number of
# M4 tracks, so macros flush with the core edge have their pins on track
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_session_settings

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

save_stage 1_floorplan
