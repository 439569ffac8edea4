# Scan flops in place of the plain flops, synchronizers excepted

source [file join [file dirname [info script]] setup.tcl]
open_stage 1_floorplan

# Synthesis leaves DFFHQNx1 to x3 (QN only, no reset), which have scan twins
# of the same polarity and drive. Flops with an asynchronous reset have no
# twin and must only occur in the reset synchronizers.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Synchronizer instances, found in the RTL by module name
set synchronizers {}
foreach source [glob [file join $::env(RTL_DIR) *.v]] {
  set handle [open $source]
  set text [read $handle]
  close $handle
  foreach {match module instance} [regexp -all -inline \
      {\m(ldpc_sync|ldpc_reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend synchronizers $instance
  }
}
if {[llength $synchronizers] == 0} {
  error "scan_swap: no synchronizer instance found in $::env(RTL_DIR)"
}
set synchronizer_pattern "(^|\\.)([join $synchronizers |])\\."

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# The scan data inputs share one constant net until the chains are
# stitched
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie_lo]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(R|L|SL)$} $master -> cell flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $synchronizer_pattern $name]} {
    lappend kept $name
    continue
  }
  if {![dict exists $scan_twins $cell]} {
    error "scan_swap: $name is a $master, which has no scan twin"
  }

  set twin [$db findMaster [dict get $scan_twins $cell]_ASAP7_75t_$flavour]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# Repair would buffer the constant net, which stitching removes again
$tie_net setDoNotTouch 1

puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "scan_swap:   kept $name"
}

save_stage 2_scan
