# Global and detailed placement, timed at the slow corner

source [file join [file dirname [info script]] setup.tcl]
open_stage 6_pdn

set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

# The cells take about 40% of the room between the macros. At a target
# density of 0.62 the lanes packed beside their macros and the global router
# detoured their buses around the crowd; at 0.50, with cells swollen where
# the routes crowd, setup on global routes was 250 ps better.
global_placement -timing_driven -routability_driven -density 0.50

estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 3

detailed_placement

# Legalization moves cells off their planned spots, which breaks a few
# slews again. The first repair stops after three passes with the lanes'
# paths into the edge memory's input stage 42 ps short, and legalization
# left them at -47.8 ps (route 07). A second repair on the legal placement,
# with its slews mended, takes them to within a few picoseconds.
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/7_place_slack.rpt
report_tns -digits 1 >> $reports/7_place_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/7_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/7_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/7_place_limits.rpt

save_stage 7_place
