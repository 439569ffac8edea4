# Hand-off views of the final tile: abstract LEF and the timing model of one corner

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

set ::clock_tree_built 1
read_db $::env(VIEW_SOURCE).odb
apply_session_settings
read_spef $::env(VIEW_SOURCE).spef

# The SDC of this session has no driving cell on the inputs, so the model's
# arcs start at the pins and the chip adds its own drivers once.
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  [file join $view_dir ${design}_$corner.lib]

# Every layer that the tile uses is blocked over its whole area, pins aside.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
}
