# Memory placement along the data flow, west to east

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_pins

proc memories {pattern} {
  set found {}
  foreach inst [instances_by_index $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc pick {instances indices} {
  set picked {}
  foreach index $indices {
    lappend picked [lindex $instances $index]
  }
  return $picked
}

# Places macros in a vertical stack from y upward, first macro at the bottom,
# with a gap between macros: the lowest pin of a memory lies 48 nm above its
# edge and breaks M4 spacing to an abutting memory's obstruction.
# Every memory has its signal pins on its west edge (R0), so an MY stack
# faces east and an R0 stack west. A strip along the pin edge, if given, is
# recorded for its keep-out.
set pin_strips {}
set stack_gap 1.08
proc place_stack {macros x y orientation {strip 0}} {
  set x0 [lindex [ord::get_core_area] 0]
  set x [expr {$x0 + [snap [expr {$x - $x0}] 0.054]}]
  foreach macro $macros {
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    set box [$macro getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$strip > 0 && $orientation eq "MY"} {
      set pin_x [microns [$box xMax]]
      lappend ::pin_strips [list $pin_x $bottom [expr {$pin_x + $strip}] $top]
    } elseif {$strip > 0} {
      set pin_x [microns [$box xMin]]
      lappend ::pin_strips [list [expr {$pin_x - $strip}] $bottom $pin_x $top]
    }
    set y [expr {$top + $::stack_gap}]
  }
}

proc macro_width {macro} {
  return [microns [[$macro getMaster] getWidth]]
}

proc macro_height {macro} {
  return [microns [[$macro getMaster] getHeight]]
}

set posterior [memories {g_post\\?\[(\d+)\\?\]}]
set state_a [memories {g_state_a\\?\[(\d+)\\?\]}]
set state_b [memories {g_state_b\\?\[(\d+)\\?\]}]
set channel_buffer [memories {g_chan\\?\[(\d+)\\?\]}]
if {[llength $posterior] != 18 || [llength $state_a] != 8 || [llength $state_b] != 8
    || [llength $channel_buffer] != 12} {
  error "macros: expected 18 posterior, 8 + 8 check-state and 12 channel memories"
}

lassign [ord::get_core_area] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set wide [macro_width [lindex $posterior 0]]
set tall [macro_height [lindex $posterior 0]]
set narrow [macro_width [lindex $state_a 0]]
set short [macro_height [lindex $state_a 0]]

# Channels between mirrored narrow macros, and the keep-out strip along
# every pin edge that faces logic
set pair_channel 12.096
set pin_strip 4.32

# West to east: channel buffer and packer, posterior group of columns 0 to
# 7, the CNU column with both pipelines' check-state macros, posterior group
# of columns 8 to 15, unpacker. Both lanes of column c sit in the lane
# column of column c's group, so the groups' lane columns take what the
# fixed widths leave.
set packer_width 20.0
set unpacker_width 15.0
set buffer_width [expr {2 * $narrow + $pair_channel}]
# The CNU column keeps a gap to the posterior stacks on either side, whose
# backs face it.
set column_gap 1.08
set cnu_width [expr {4 * $narrow + 2 * $pair_channel + 2 * $column_gap + 0.108}]
set lane_width [expr {($core_width - $buffer_width - $packer_width - $cnu_width
  - $unpacker_width - 4 * $wide) / 2}]
puts [format "macros: lane columns %.1f um wide" $lane_width]

# Channel buffer: a mirrored pair of stacks on the west edge, three macros
# at the top and three at the bottom, with the input ports and the packer's
# input register in the gap at mid-height
set east_x [expr {$core_left + $narrow + $pair_channel}]
# Stacks that end at the core's top start a row lower, since placement
# rounds each macro's place up.
set buffer_top_y [expr {$core_top - 3 * $short - 2 * $stack_gap - 0.27}]
place_stack [pick $channel_buffer {0 1 2}] $core_left $buffer_top_y MY
place_stack [pick $channel_buffer {3 4 5}] $east_x $buffer_top_y R0
place_stack [pick $channel_buffer {6 7 8}] $core_left $core_bottom MY
place_stack [pick $channel_buffer {9 10 11}] $east_x $core_bottom R0

# Posterior groups. The outer stack of each group (west for columns 0 to 7,
# east for 8 to 15) holds five macros, the overflow macro in the middle, and
# is centred in height. The inner stack, between the lanes and the CNU
# column, holds four macros as two pairs at the core's south and north
# edges, so the feed and return buses cross between them at the CNUs'
# height on every horizontal layer and not on M6 over the macros alone.
proc place_group {outer inner x outer_side} {
  global core_bottom core_top core_height wide tall lane_width pin_strip stack_gap
  set outer_y [expr {$core_bottom + [snap [expr {($core_height - 5 * $tall - 4 * $stack_gap) / 2}] 2.16]}]
  set north_y [expr {$core_bottom + floor(($core_height - 2 * $tall - $stack_gap) / 2.16) * 2.16}]
  if {$outer_side eq "west"} {
    set outer_x $x
    set inner_x [expr {$x + $wide + $lane_width}]
    set outer_orientation MY
    set inner_orientation R0
  } else {
    set inner_x $x
    set outer_x [expr {$x + $wide + $lane_width}]
    set outer_orientation R0
    set inner_orientation MY
  }
  place_stack $outer $outer_x $outer_y $outer_orientation $pin_strip
  place_stack [lrange $inner 0 1] $inner_x $core_bottom $inner_orientation $pin_strip
  place_stack [lrange $inner 2 3] $inner_x $north_y $inner_orientation $pin_strip
}

set group_x [expr {$core_left + $buffer_width + $packer_width}]
place_group [pick $posterior {0 1 16 2 3}] [pick $posterior {4 5 6 7}] $group_x west
set cnu_x [expr {$group_x + 2 * $wide + $lane_width}]
place_group [pick $posterior {12 13 17 14 15}] [pick $posterior {8 9 10 11}] \
  [expr {$cnu_x + $cnu_width}] east

# Check-state macros: two rows of two mirrored pairs for each pipeline, A at
# the north end of the CNU column and B at the south end, around the CNUs
foreach {macros y} [list $state_a [expr {$core_top - 2 * $short - $stack_gap - 0.27}] $state_b $core_bottom] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$cnu_x + $column_gap + ($pair % 2) * ($cnu_width / 2 - $column_gap)}]
    set row_y [expr {$y + ($pair / 2) * ($short + $stack_gap)}]
    place_stack [list [lindex $macros [expr {2 * $pair}]]] $x $row_y MY
    place_stack [list [lindex $macros [expr {2 * $pair + 1}]]] \
      [expr {$x + $narrow + $pair_channel}] $row_y R0
  }
}

foreach inst [concat $posterior $state_a $state_b $channel_buffer] {
  $inst setPlacementStatus FIRM
}

# Keep-outs. Rows stop 2 um short of every macro (taps). The narrow pin
# channel between an MY macro and the R0 macro facing it gets no logic, and
# a strip along every pin edge that faces a lane column is kept for the pin
# routes and the hold buffers of the macro inputs.
set memories [concat $posterior $state_a $state_b $channel_buffer]
foreach west $memories {
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  foreach east $memories {
    set east_box [$east getBBox]
    set gap [expr {[microns [$east_box xMin]] - [microns [$west_box xMax]]}]
    if {[$east getOrient] eq "R0" && $gap > 0 && $gap <= $pair_channel + 0.1
        && [$east_box yMin] == [$west_box yMin]} {
      create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] [microns [$west_box yMax]]]
    }
  }
}
foreach strip $pin_strips {
  create_blockage -soft -region $strip
}

foreach inst [concat $posterior $state_a $state_b $channel_buffer] {
  set box [$inst getBBox]
  puts [format "macros: %-50s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage 4_macros
