# Power grid definitions shared by the power grid stage (pdn.tcl) and the
# power ECO on the routed tile (top_straps.tcl): M1 and M2 rails, straps on
# M5 to M9, pins on M9. Only the M8 and M9 straps' width and pitch differ
# between the two.

proc define_supply_grid {top_width top_pitch} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Core grid
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M7 M8}

  # The default via arrays between M6 and M7 and between M8 and M9 break the
  # rule deck's cut spacing, so their cut pitch is set.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Memories: their supply pins are M4 bars across the whole macro, reached by
  # M5 straps over it and joined to the core grid's M6 and M7
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
  add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
}
