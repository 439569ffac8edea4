# Constraints, extraction and net signatures shared by the ECO stages on the
# routed tile

set ::clock_tree_built 1
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/constraints/ldpc_tile_func.sdc"}]

# Constraints on extracted wires
# Port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timer when it is read. Read on the bare
# database above, it picked that register from a tree without wires, and
# routed, the in_packer registers that capture in_valid were clocked 59 ps
# ahead of it: hold repair then strung up to ten buffers on in_valid and
# scan_in[0], and those paths missed setup at SS by 10.6 and 8.2 ps in
# sign-off while this timer passed them (sign-off 03). Sign-off reads the
# SDC after the SPEF, and so do these stages.
proc read_constraints {} {
  read_sdc $::func_sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

# Extracted wires reach the timer only through a SPEF: extraction alone, in
# a session that read the routed database, left every net without
# parasitics (STA-9772) and timed the tree 190 ps early.
set rcx_rules $platform_dir/rcx_patterns.rules
proc extract_wires {name} {
  set spef [stage_file $name spef]
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
}

# Pins of every signal net, with their places, so that the nets that a
# repair or an edit touches can be found afterwards
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
