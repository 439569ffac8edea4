# A0 repairs as a gate ECO on the routed A0 tile
#
# The four mends of eco/a0_repairs/rtl.patch are drawn here as gates on the
# final A0 database, each after the register whose next state changes, and
# three clock leaf buffers of the output registers are made stronger. Every
# other cell and wire stays, so the timing and the grid of A0 hold apart from
# the few nets touched. The ECO netlist is proved against the patched RTL.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_BASE)
apply_session_settings
set block [ord::get_db_block]
set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

source [file join [file dirname [info script]] eco_common.tcl]
read_constraints

# Netlist edits
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

# A new cell placed at a reference cell, its output on a new net. Inputs are
# pairs of pin and net. A new register takes the name that synthesis gives
# the RTL's register, so that the equivalence check pairs it, with its
# brackets escaped as the database holds the names read from the netlist:
# unescaped, the DEF writes them as bus bits and the extracted parasitics
# name registers that the netlist lacks.
set new_cells {}
proc add_cell {master name near inputs} {
  set block [ord::get_db_block]
  set inst_name [expr {[string match u_* $name] ? $name : "eco_$name"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $master $inst_name"
  }
  lassign [[instance $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc gate {master name near inputs} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9_]} $name _]_net]
  set inst [add_cell $master $name $near $inputs]
  set output [expr {[string match DFF* $master] ? "QN" : "Y"}]
  [$inst findITerm $output] connect $net
  return $net
}

proc set_input {name pin net} {
  set iterm [[instance $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set before [net_signatures]
remove_fillers
global_route -start_incremental

# Release of a position in the cycle of an abort
# pos_owned[k] takes its old next state and clears when the unpacker
# releases position k in the same cycle: the abort branch had dropped that
# release.
set done_qn [pin_net {u_out_unpack.pos_done$_SDFF_PP0_} QN]
set done [gate INVx1_ASAP7_75t_R pos_done {u_out_unpack.pos_done$_SDFF_PP0_} [list A $done_qn]]
for {set bit 0} {$bit < 4} {incr bit} {
  set name "u_out_unpack.pos_done_index\[$bit\]\$_SDFF_PP0_"
  set index_qn($bit) [pin_net $name QN]
  set index($bit) [gate INVx1_ASAP7_75t_R pos_done_index_$bit $name [list A $index_qn($bit)]]
}
for {set position 0} {$position < 12} {incr position} {
  set owned "u_meet_arb.pos_owned\[$position\]\$_SDFF_PP0_"
  set inputs {}
  foreach bit {0 1 2 3} pin {A B C D} {
    lappend inputs $pin [expr {($position >> $bit) & 1 ? $index($bit) : $index_qn($bit)}]
  }
  set match [gate AND4x1_ASAP7_75t_R position_match_$position $owned $inputs]
  set kept [gate NAND2x1_ASAP7_75t_R position_kept_$position $owned [list A $done B $match]]
  set next [gate AND2x2_ASAP7_75t_R pos_owned_next_$position $owned [list A [pin_net $owned D] B $kept]]
  set_input $owned D $next
}

# Acknowledge held through a clk reset until the request falls
# next = request & (!rst | acknowledge), as AOI21 of the inverted request
set acknowledge {u_ring_node.acknowledge$_SDFFE_PP0P_}
set rst [pin_net {u_rst_sync.stable$_DFF_PN0_} QN]
set request_qn [pin_net {u_ring_node.u_request_sync.stable$_DFF_P_} QN]
set old_acknowledge_d [pin_net $acknowledge D]
set next [gate AOI21x1_ASAP7_75t_R acknowledge_next $acknowledge \
  [list A1 $rst A2 [pin_net $acknowledge QN] B $request_qn]]
set_input $acknowledge D $next

# Ring reset: the output register shifts on and the node frames behind 29 zeros
set ring_rst [pin_net {u_ring_rst_sync.stable$_DFF_PN0_} QN]
set ring_rst_n [gate INVx1_ASAP7_75t_R ring_rst_n {u_ring_node.out_shift[0]$_SDFF_PP0_} [list A $ring_rst]]

# out_shift[i] in reset takes out_shift[i + 1], its old next state being 0
# there: next = old | (ring_rst & out_shift[i + 1])
for {set bit 0} {$bit < 29} {incr bit} {
  set register "u_ring_node.out_shift\[$bit\]\$_SDFF_PP0_"
  set following "u_ring_node.out_shift\[[expr {$bit + 1}]\]\$_SDFF_PP0_"
  set shift [gate NOR2x1_ASAP7_75t_R out_shift_hold_$bit $register [list A $ring_rst_n B [pin_net $following QN]]]
  set next [gate OR2x2_ASAP7_75t_R out_shift_next_$bit $register [list A [pin_net $register D] B $shift]]
  set_input $register D $next
}

# The node's input arrives inverted from the port's buffer chain.
set receiving {u_ring_node.receiving$_SDFFE_PP0P_}
set ring_clock [pin_net $receiving CLK]
set ring_in_n [[[instance {u_ring_node._1096_}] findITerm A] getNet]
set ring_in_loads {}
foreach iterm [$ring_in_n getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend ring_in_loads $iterm
  }
}

# Last 29 bits sampled, in reset too, each register holding its bit: the
# first takes the node's input through an inverter, and each of the others
# its predecessor's QN through one. Every QN is then a bit's complement, and
# the bits are all zero when every QN is high.
set previous $ring_in_n
for {set bit 0} {$bit < 29} {incr bit} {
  set data [gate INVx1_ASAP7_75t_R recent_bits_d_$bit $receiving [list A $previous]]
  set recent($bit) [gate DFFHQNx1_ASAP7_75t_L "u_ring_node.recent_bits\\\[$bit\\\]\$_DFF_P_" $receiving \
    [list D $data CLK $ring_clock]]
  set previous $recent($bit)
}
set highs {}
foreach group {{0 1 2 3 4} {5 6 7 8 9} {10 11 12 13 14} {15 16 17 18 19} {20 21 22 23 24} {25 26 27 28}} part {0 1 2 3 4 5} {
  set inputs {}
  foreach bit $group pin [lrange {A B C D E} 0 [llength $group]-1] {
    lappend inputs $pin $recent($bit)
  }
  lappend highs [gate [expr {[llength $group] == 5 ? "AND5x1_ASAP7_75t_R" : "AND4x1_ASAP7_75t_R"}] recent_zero_$part $receiving $inputs]
}
set low_zero [gate AND3x1_ASAP7_75t_R recent_zero_low $receiving [list A [lindex $highs 0] B [lindex $highs 1] C [lindex $highs 2]]]
set high_zero [gate AND3x1_ASAP7_75t_R recent_zero_high $receiving [list A [lindex $highs 3] B [lindex $highs 4] C [lindex $highs 5]]]
set quiet_n [gate NAND2x1_ASAP7_75t_R quiet_n $receiving [list A $low_zero B $high_zero]]

# framing: next = !ring_rst & (quiet | framing), kept as its complement at QN
set framing [add_cell DFFHQNx1_ASAP7_75t_L {u_ring_node.framing$_SDFF_PP0_} $receiving [list CLK $ring_clock]]
set framing_qn [odb::dbNet_create $block eco_framing_net]
[$framing findITerm QN] connect $framing_qn
set framing_next [gate AOI21x1_ASAP7_75t_R framing_next $receiving [list A1 $quiet_n A2 $framing_qn B $ring_rst]]
[$framing findITerm D] connect $framing_next

# Input to the node's logic, inverted: a 1 counts only inside a packet, in
# a framed node or behind 29 zeros
set closed [gate AND3x1_ASAP7_75t_R ring_in_closed $receiving \
  [list A [pin_net $receiving QN] B $framing_qn C $quiet_n]]
set gated_n [gate OR2x2_ASAP7_75t_R ring_in_gated_n $receiving [list A $ring_in_n B $closed]]
foreach iterm $ring_in_loads {
  $iterm disconnect
  $iterm connect $gated_n
}

# The old next-state logic of the acknowledge is left without a load.
proc sweep {net} {
  set removed 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend pending $input
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}
puts "eco: [sweep $old_acknowledge_d] cells without a load removed"

# Ring reset synchronized in both directions
# Its two flops lose their clear and the first samples ring_rst_n, so the
# ring registers see the reset rise only just after a ring_clk edge. The new
# flops take the names that synthesis gives them, in the old flops' places.
set ring_reset_input [pin_net {u_ring_rst_sync.meta$_DFF_PN0_} RESETN]
set released {}
foreach stage {meta stable} {
  set old [instance "u_ring_rst_sync.$stage\$_DFF_PN0_"]
  set connections [list CLK [pin_net [$old getName] CLK] QN [pin_net [$old getName] QN]]
  if {$stage eq "meta"} {
    lappend released [pin_net [$old getName] D]
    lappend connections D $ring_reset_input
  } else {
    lappend connections D [pin_net [$old getName] D]
  }
  lappend released [pin_net [$old getName] SETN]
  lassign [$old getLocation] x y
  odb::dbInst_destroy $old
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] "u_ring_rst_sync.$stage\$_DFF_P_"]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  lappend new_cells $flop
}
foreach net [lsort -unique $released] {
  puts "eco: [sweep $net] tie cells without a load removed"
}

# Clock leaves of the output registers
# In sign-off 10 the output registers on the three leaves below
# clkbuf_leaf_17_clk were clocked up to 34.6 ps after the mean arrival of
# clk's sinks at FF, over the 33.9 ps port skew limit. Stronger leaf buffers
# clock them earlier. Each resized buffer is placed again as a new cell.
foreach leaf {clkbuf_leaf_74_clk clkbuf_leaf_77_clk clkbuf_leaf_78_clk} {
  set buffer [instance $leaf]
  $buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
}
puts "eco: [llength $new_cells] cells added"

# Only the new cells move into legal places.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets whose pins were added, removed or moved lose their wires and are
# routed again, with their neighbours' wires kept.
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_a0_repairs_drc.rpt] -verbose 1

# The routed repair of the main ECO stage, which extracts the wires itself.
# An extraction straight after the router's patches here read the reset
# synchronizer's output net with 46 fF and 514 ps of slew, and -181.9 ps at
# SS; the database as written reads 69.5 ps there and +5.0 ps overall.
source $::env(ECO_ROUTED_REPAIR)

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

save_stage ldpc_tile_eco
write_verilog [stage_file ldpc_tile_eco v]

extract_wires ldpc_tile_eco
read_constraints
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits.rpt
