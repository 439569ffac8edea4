# Scan chains stitched by placement: chains 0 to 14 on clk, chain 15 on ring_clk

source [file join [file dirname [info script]] setup.tcl]
open_stage 7_place

set block [ord::get_db_block]

# Clock sinks of a port, found forward through buffers, inverters and
# clock gates
proc clock_domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $pin eq "CLK"} {
        lappend flops $inst
      } else {
        error "scan_stitch: $port reaches [$inst getName]/$pin ($master), which is neither a clock cell nor a flop"
      }
    }
  }
  return $flops
}

# Domains
set domain {}
foreach port {clk ring_clk} {
  foreach inst [clock_domain_flops $port] {
    if {[dict exists $domain [$inst getName]]} {
      error "scan_stitch: [$inst getName] is clocked from both clk and ring_clk"
    }
    dict set domain [$inst getName] $port
  }
}

set clk_flops {}
set ring_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    if {![dict exists $domain [$inst getName]]} {
      error "scan_stitch: [$inst getName] is reached by no clock port"
    }
    if {[dict get $domain [$inst getName]] eq "clk"} {
      lappend clk_flops $inst
    } else {
      lappend ring_flops $inst
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
puts [format "scan_stitch: %d clk and %d ring_clk scan flops, %d plain flops left out" \
  [llength $clk_flops] [llength $ring_flops] [llength $plain_flops]]
foreach name $plain_flops {
  puts "scan_stitch:   left out $name"
}

# Order
# Flops behind one clock gate follow each other in pieces of at most 30 um
# square, so that a shift hop shares the tree down to the gate. A hop
# between two branches that part near the root sees the derates on both
# branches and took a hold buffer almost every time.
set piece [dbu 30]
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units of flops that stay together, as {x y flops}
proc units {flops} {
  global piece
  set pieces {}
  foreach inst $flops {
    lassign [location $inst] x y
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {$x / $piece}] [expr {$y / $piece}]]
    dict lappend pieces $key $inst
  }
  set result {}
  dict for {key members} $pieces {
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [location $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set middle [expr {[llength $members] / 2}]
    lappend result [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $members]
  }
  return $result
}

# A chain runs down the west half of its slice and back up the east half,
# so both of its ends lie near the scan ports on the north edge.
proc by_y {members decreasing} {
  set keyed {}
  foreach inst $members {
    lappend keyed [list [lindex [location $inst] 1] $inst]
  }
  set sorted [lsort -integer -index 0 {*}[expr {$decreasing ? "-decreasing" : ""}] $keyed]
  set result {}
  foreach entry $sorted {
    lappend result [lindex $entry 1]
  }
  return $result
}

proc chain_order {flops} {
  set ordered [lsort -integer -index 0 [units $flops]]
  set half [expr {[llength $flops] / 2}]
  set west {}
  set east {}
  set count 0
  foreach unit $ordered {
    if {$count < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr count [llength [lindex $unit 2]]
  }
  set result {}
  foreach unit [lsort -integer -decreasing -index 1 $west] {
    lappend result {*}[by_y [lindex $unit 2] 1]
  }
  foreach unit [lsort -integer -index 1 $east] {
    lappend result {*}[by_y [lindex $unit 2] 0]
  }
  return $result
}

# Chains 0 to 14 take slices of equal count from west to east; the first
# ones are one flop longer where the count does not divide.
set clk_chains 15
set by_x {}
foreach unit [lsort -integer -index 0 [units $clk_flops]] {
  lappend by_x {*}[lindex $unit 2]
}
set total [llength $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set length [expr {$total / $clk_chains + ($chain < $total % $clk_chains ? 1 : 0)}]
  lappend chains [chain_order [lrange $by_x $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [chain_order $ring_flops]

# Stitching
# SDFH has only QN, so every flop passes its chain on inverted. The map
# records for each flop whether the value it holds is the inverse of the
# bit that entered at scan_in.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set map [open [stage_file scan_chains txt] w]
puts $map "# Scan chain map, written by flow/ldpc_tile/scan_stitch.tcl"
puts $map "# chain position instance inverted"
set old_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lindex $chains $chain]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }

  set position 0
  set groups 0
  set group ""
  set wire 0
  lassign [location [lindex $flops 0]] last_x last_y
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set old_input [$scan_input getNet]
    if {$old_input ne "NULL"} {
      $old_input setDoNotTouch 0
      lappend old_inputs $old_input
    }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
    puts $map [format "%d %d %s %s" $chain $position \
      [string map {\\ {}} [$inst getName]] [expr {$position % 2 ? "yes" : "no"}]]

    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne $group} {
      incr groups
      set group $clock
    }
    lassign [location $inst] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    incr position
  }

  # The scan output keeps the port buffer that synthesis put on the tie.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  lappend old_inputs [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous

  puts [format "scan_stitch: chain %2d  %-8s %5d flops  %4d clock branches  %6.0f um between flops" \
    $chain [dict get $domain [[lindex $flops 0] getName]] [llength $flops] $groups [microns $wire]]
}
close $map

# Ties left without loads
foreach net [lsort -unique $old_inputs] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    } elseif {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Input port buffers
# Every input that switches drives one buffer beside its pin, and the
# buffer drives the tile's logic: six in_data ports drove an AND2 of the
# input packer with nothing between (sign-off 03). They go in once the
# chains have taken the scan inputs. Clock ports, and the ports under case
# analysis (scan_en, test_mode), are left out by the command.
buffer_ports -inputs

# Scan enable tree
# repair_design leaves the nets of ports under case analysis alone unless
# told, and scan_en is one in the functional constraints.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

save_stage 8_scan_chains
write_verilog [stage_file 8_scan_chains v]
