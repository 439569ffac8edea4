# Timing ECO on the routed tile, then fill and the final database

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_2_route

set block [ord::get_db_block]
set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

set ::clock_tree_built 1
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/constraints/ldpc_tile_func.sdc"}]
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set rcx_rules $platform_dir/rcx_patterns.rules

# Pins of every signal net, with their places, so that the nets that the
# repair touches can be found afterwards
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

# Timing on extracted wires before the repair
extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set before [net_signatures]

# Repair with the extracted wires of the nets that stay
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Nets whose pins were added, removed, moved or resized lose their wires and
# are routed again, with their neighbours' wires kept.
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental
detailed_route \
  -output_drc [file join $reports 6_eco_drc.rpt] \
  -verbose 1

# Fill and supplies
# The rows mix three threshold flavours, and a gap takes the filler of the
# implant around it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage ldpc_tile_final
write_verilog [stage_file ldpc_tile_final v]

# Timing on extracted wires, after the database is written because
# extraction drops the router's patches
extract_parasitics -ext_model_file $rcx_rules
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew > $reports/6_final_skew.rpt
report_clock_latency > $reports/6_final_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_limits.rpt
