# Global and detailed routing

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_cts

set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

# Constraints of the built tree, with the shift paths timed as well (see
# cts.tcl)
set ::clock_tree_built 1
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/constraints/ldpc_tile_func.sdc"}]
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Routing layers
# Signals stay on M2 to M7 and clocks on M4 to M7: M1 carries the cells'
# pins and rails, and M8 and M9 the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity
# The buses leave every layer only a third full on average but crowd the
# horizontal layers M4 and M6 in the lane columns and in the bands south
# and north of the posterior stacks. Reserves of 0.15 to 0.45 turned that
# into overflow on every layer and 6% more wire in detours, so only M2,
# which holds the pin access of every cell, keeps a large reserve, and M6
# the least.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.1

# Global route
# Without -allow_congestion the router stops with an error while any gcell
# overflows, so nothing below runs on a congested route.
set congestion [file join $reports 5_1_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion} message]} {
  puts "route: global route overflows, see $congestion"
  error $message
}

# Repair on global routes
# The SDC is read again once the tree's wires are estimated from the global
# routes, so that port budgets count from the register nearest the mean
# clock arrival of the routed tree (see eco.tcl), and the wires are
# estimated again after it, since its port loads come after them.
estimate_parasitics -global_routing
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# Threshold swaps in this repair took the SLVT share from 19% to 26% of the
# cells in a trial, over the specification's 25%, so setup is repaired by
# sizing and buffering alone here.
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -hold -hold_margin 5
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
  puts "route: global route overflows after repair, see $congestion"
  error $message
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_global_route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/5_1_global_route_hold_paths.rpt
save_stage 5_1_global_route

# Detailed route
detailed_route \
  -output_drc [file join $reports 5_2_route_drc.rpt] \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing there;
# it stays for a kit that has them.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc [file join $reports 5_2_route_drc.rpt] -verbose 1
}
save_stage 5_2_route
