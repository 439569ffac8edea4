# Stage databases and queries shared by the layout scripts

proc stage_file {stage extension} {
  return [file join $::env(LAYOUT_DIR) $stage.$extension]
}

# Liberty and constraints are not kept in the database, so every stage after
# the first reads them again on top of the saved layout.
proc open_stage {stage} {
  read_db [stage_file $stage odb]
  apply_session_settings
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc apply_session_settings {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Instances whose name matches a regular expression, sorted by the first
# number captured in it (a generate index)
proc instances_by_index {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
