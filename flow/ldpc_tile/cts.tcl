# Clock trees for clk and ring_clk, memories clocked ahead of the registers

source [file join [file dirname [info script]] setup.tcl]
open_stage 8_scan_chains

set block [ord::get_db_block]
set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5

# Memories off the tree
# The memories' clock pins are taken off before the register tree is built
# and get a tree of their own, whose root waits behind a delay chain until
# the pins lead the register leaves by 50 ps at the fast corner. On the
# register tree they would arrive with the registers that launch into them,
# and their 50 ps hold at every input would then take about five hold
# buffers each.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {[[$clock_pin getNet] getName] ne "clk"} {
      error "cts: [$inst getName] is not clocked by clk directly"
    }
    $clock_pin disconnect
    lappend memory_pins $clock_pin
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off the tree"

# Register trees
# The clock path slew limit is 90 ps at the slow corner. The tree aims at
# 75 ps on the register pins, which keeps them near 60 ps at the typical
# corner as well. Routed, the tree's nets between levels came out 1.4 to
# 1.7 times as long as the builder's estimate, around the memories, and 22
# clock pins reached up to 137 ps at SS (route 08); the late edges also made
# pipeline B's gated lanes launch 109 ps after the edge memory's input stage
# captured. Holding every stretch of the tree to 80 um leaves room for those
# detours.
set tree_options {-root_buf BUFx16f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -max_slew 75 -max_skew 25 -distance_between_buffers 80}
clock_tree_synthesis {*}$tree_options

# Memory tree, rooted beside the clock pin
set clock_net [[$block findBTerm clk] getNet]
set memory_net [odb::dbNet_create $block memory_clock]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] memory_clock_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $memory_net
foreach clock_pin $memory_pins {
  $clock_pin connect $memory_net
}
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root_x $pin_x
set root_y [expr {$pin_y - [dbu 20]}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -clk_nets memory_clock {*}$tree_options
estimate_parasitics -placement

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

set register_clock_pins [all_registers -clock clk -clock_pins -edge_triggered]
set memory_clock_pins {}
foreach clock_pin $memory_pins {
  lappend memory_clock_pins [get_pins [[$clock_pin getInst] getName]/clk]
}
proc memory_lead {property} {
  global register_clock_pins memory_clock_pins
  return [expr {[mean_arrival $register_clock_pins $property] - [mean_arrival $memory_clock_pins $property]}]
}

# Delay chain at the memory root
# Buffers go in one at a time between the clock net and the root until the
# lead at the fast corner, where hold is checked, is down to 50 ps.
set memory_lead 50.0
set chain {}
set lead [memory_lead arrival_min_rise]
puts [format "cts: memory lead %.1f ps at the fast corner on its own tree" $lead]
# A chain net must not share its buffer's name: a SPEF node of such a net
# reads as a pin of the buffer and its parasitics are lost.
while {$lead > $memory_lead && [llength $chain] < 40} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    memory_clock_delay_[llength $chain]]
  set delay_net [odb::dbNet_create $block memory_clock_chain_[llength $chain]]
  set head [expr {[llength $chain] ? [lindex $chain end] : $root}]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $delay_net
  [$delay findITerm Y] connect $delay_net
  [$delay findITerm A] connect $clock_net
  $delay setLocation $root_x [expr {$root_y - [dbu 0.27] * ([llength $chain] + 1)}]
  $delay setPlacementStatus PLACED
  lappend chain $delay
  estimate_parasitics -placement
  set previous $lead
  set lead [memory_lead arrival_min_rise]
}
if {[llength $chain] > 0 && $previous - $memory_lead < $memory_lead - $lead} {
  set last [lindex $chain end]
  set head_input [[$last findITerm Y] getNet]
  foreach iterm [$head_input getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $head_input
  set chain [lrange $chain 0 end-1]
}

# Setup repair may resize clock buffers, which would undo the lead, so the
# memory tree and its chain are kept as built.
set memory_tree [concat $root $chain]
set pending [list $memory_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && ![[$inst getMaster] isBlock]} {
      lappend memory_tree $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst $memory_tree {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d delay buffers ahead of the memory tree" [llength $chain]]

# Constraints after the tree
# Port budgets follow the propagated tree once clock_tree_built is set. The
# shift paths from QN to SI are repaired in the same pass, so scan_en and
# test_mode are left free: the functional constraints hold them at 0, which
# turns the scan multiplexers' SI checks off.
set ::clock_tree_built 1
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/constraints/ldpc_tile_func.sdc"}]
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# Memory clock arrival against the register leaves
proc report_memory_lead {title} {
  global register_clock_pins memory_clock_pins
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set lowest 1e30
    set highest -1e30
    foreach pin $memory_clock_pins {
      set arrival [get_property $pin $property]
      set lowest [expr {min($lowest, $arrival)}]
      set highest [expr {max($highest, $arrival)}]
    }
    puts [format "cts: %s, %s corner: register leaves %.1f ps, memory pins %.1f to %.1f ps, lead %.1f ps" \
      $title $corner [mean_arrival $register_clock_pins $property] $lowest $highest [memory_lead $property]]
  }
}
report_memory_lead "before repair"
report_clock_skew
report_clock_latency

# Repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_memory_lead "after repair"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_clock_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/4_cts_limits.rpt

save_stage 4_cts
write_verilog [stage_file 4_cts v]
