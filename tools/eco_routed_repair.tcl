# Routed timing repair for the ECO stage, in the router's own command
#
# flow/ldpc_tile/eco.tcl sources this after its own repair and routing, on
# the routed tile with its final straps. Each round repairs setup, hold and
# limits on extracted wires, routes the changed nets and is taken back if it
# loses. The 5 ps aim covers the gap between this timer and sign-off's,
# which read up to 3 ps worse on the same layout (sign-off 04).

repair_routed_timing -extract_args [list -ext_model_file $::rcx_rules] \
  -setup_margin 5 -hold_margin 5 -all_gains

# Router check of the wiring it leaves
detailed_route -output_drc [file join $::reports 6_eco_routed_repair_drc.rpt] -verbose 1
