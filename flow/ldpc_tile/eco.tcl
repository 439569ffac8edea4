# Timing ECO on the routed tile, then fill and the final database

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_2_route

# Wider M8 and M9 straps for the static drop, on the routed layout. They go
# in before any timing is read, so that every extraction below sees their
# capacitance: laid after the repair, they cost route 12 2.3 ps of setup.
source [file join [file dirname [info script]] top_straps.tcl]
check_placement

set block [ord::get_db_block]
set reports [file join $::env(LAYOUT_DIR) reports]
file mkdir $reports

source [file join [file dirname [info script]] eco_common.tcl]
read_constraints

# Timing on extracted wires before the repair
extract_wires 5_2_route
read_constraints
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set before [net_signatures]

# Memory clock lead on extracted wires
# The clock tree set the memories' lead from estimated wires, and routing
# moves it (hold at a memory input read -3.4 ps at the fast corner in
# route 06). Delay buffers come off the clock end of the chain ahead of the
# memory tree until hold at every memory input is met with 5 ps to spare,
# or the chain is gone.
set clock_net [[$block findBTerm clk] getNet]
set memory_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend memory_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set worst_path [find_timing_paths -path_delay min -to $memory_inputs -group_path_count 1 -endpoint_path_count 1]
set memory_hold [get_property $worst_path slack]
puts [format "eco: worst hold at a memory input %.1f ps at the fast corner on extracted wires" $memory_hold]

# The chain from the clock net: each delay buffer drives the next one, the
# last drives the memory tree's root.
proc chain_from_clock {} {
  set chain {}
  set net $::clock_net
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match memory_clock_delay* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

set removed 0
foreach delay [chain_from_clock] {
  if {$memory_hold >= 5.0} {
    break
  }
  set input_pin [get_pins [$delay getName]/A]
  set output_pin [get_pins [$delay getName]/Y]
  set delay_ps [expr {[get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise]}]
  set output_net [[$delay findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set next [$iterm getInst]
      $next setDoNotTouch 0
      $iterm disconnect
      $iterm connect $clock_net
      $next setDoNotTouch 1
    }
  }
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output_net
  set memory_hold [expr {$memory_hold + $delay_ps}]
  incr removed
}
puts [format "eco: %d delay buffers taken off, worst memory hold about %.1f ps" $removed $memory_hold]

# Repair with the extracted wires of the nets that stay. Only cells on
# failing paths change, and no cell is moved or placed again: a full pass
# here resized 33,000 cells and sent 57,000 nets back to the router for
# 14 ps less gain. Threshold swaps stay on, since they touch only those
# cells; the SLVT share is held to its limit by the project's own check.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 5 -skip_placing_again

# Clock gates that drive their subtree's root alone: a gate whose output net
# reaches 85 ps at any pin at SS on extracted wires takes the next drive
# strength of its family, so that the routed edge stays within the 90 ps of
# clock paths.
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value > $worst} {
      set worst $value
    }
  }
  return $worst
}
set stronger {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger $master]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      puts "eco: no timing pin for $pin_name"
      continue
    }
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > 85.0} {
    set name [$inst getName]
    $inst setDoNotTouch 0
    replace_cell $name [dict get $stronger $master]
    puts [format "eco: %s from %s to %s, %.1f ps on its clock net" $name $master [dict get $stronger $master] $worst]
    incr upsized
  }
}
puts "eco: $upsized clock gates upsized"
detailed_placement
check_placement

# Nets whose pins were added, removed, moved or resized lose their wires and
# are routed again, with their neighbours' wires kept.
proc route_changed_nets {before} {
  set block [ord::get_db_block]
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
  set drc_report [file join $::reports 6_eco_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1

  # A net that the router leaves open or faulty loses its wires and is
  # routed again from its guides, twice at most.
  for {set round 0} {$round < 2} {incr round} {
    set names [nets_in_report $drc_report]
    if {[llength $names] == 0} {
      break
    }
    puts "eco: routing again [join $names {, }]"
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report -verbose 1
  }
}

proc nets_in_report {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

route_changed_nets $before

# Transition and load after routing
# Routed nets can come out longer than the global routes that the repair
# above saw: after one round, a net of the edge memory reached 134 ps at SS
# at an input, against 120 ps (route 10). A second round on extracted wires
# mends the pins that are over their limits, under the same rules: only
# those nets and the cells on them change, and they are routed again.
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}
extract_wires 6_eco_routed
read_constraints
set violations [limit_violations]
puts "eco: $violations pins over their slew or capacitance limit after routing"
if {$violations > 0} {
  set before [net_signatures]
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement
  route_changed_nets $before
  extract_wires 6_eco_limits
  read_constraints
}

# Hold buffers ahead of late ends
# The clock tree stage put hold buffers between the write-data select of the
# edge memory's input stage and its registers, where the loader's long select
# path passes too. Routed, many of those ends hold by 40 to 50 ps at FF. A
# buffer that drives a late end alone comes out where the end still holds
# by 15 ps without its delay.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival_min {name} {
  set pin [get_pins $name]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

set late {}
foreach path [find_timing_paths -path_delay max -slack_max 10.0 -group_path_count 5000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[llength [get_pins -quiet $name]] > 0} {
    lappend late $name
  }
}
set trimmed {}
foreach end [lsort -unique $late] {
  set iterm [$block findITerm $end]
  set net [$iterm getNet]
  set driver [driver_iterm $net]
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match hold* [$buffer getName]]} {
    continue
  }
  set hold [get_property [find_timing_paths -path_delay min -to [get_pins $end]] slack]
  set delay [expr {[pin_arrival_min [$buffer getName]/Y] - [pin_arrival_min [$buffer getName]/A]}]
  if {$hold - $delay >= 15.0} {
    lappend trimmed [$buffer getName]
    puts [format "eco: %s off %s, hold %.1f less %.1f ps" [$buffer getName] $end $hold $delay]
  }
}
puts "eco: [llength $trimmed] hold buffers off late ends"
if {[llength $trimmed] > 0} {
  set before [net_signatures]
  global_route -start_incremental
  remove_buffers {*}[lmap name $trimmed {get_cells $name}]
  detailed_placement
  check_placement
  route_changed_nets $before
}

# Last repair on extracted wires, round by round with routing, in the
# router's own command (tools/)
source $::env(ECO_ROUTED_REPAIR)

# Fill and supplies
# The rows mix three threshold flavours, and a gap takes the filler of the
# implant around it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect


save_stage ldpc_tile_final
write_verilog [stage_file ldpc_tile_final v]

# Timing on extracted wires, after the database is written because
# extraction drops the router's patches
extract_wires ldpc_tile_final
read_constraints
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
