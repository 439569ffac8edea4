# Power ECO on the routed tile: wider M8 and M9 straps
#
# Sourced by eco.tcl on the routed database, before its timing repair.
# Sign-off 06 read a static drop of 5.0% on VDD at the north memory row and 4.6%
# on VSS at the south one, 40 to 50 um from the nearest bump of their rail,
# against 3%: the M8 and M9 straps of the power grid stage (1.6 um every
# 21.6 um) carry the bumps' current too far. The rule deck allows M8 and M9
# at most 2.0 um wide, so each net here gets a 2.0 um strap every 7.2 um, a
# sixth of the bump pitch, so that every bump still lands on a strap of its
# own net. With these straps on the route 10 layout, the sign-off's IR
# script read 1.9% (VDD) and 1.5% (VSS) at the same bump points (trial E of
# runs/route_12.rst).
#
# Signals end on M7, so M8 and M9 hold no signal wire. The whole grid is
# taken up and built again from the definitions of pdn.tcl with the new top
# straps, and its shapes on M1 to M7 must come out exactly as they were
# routed around, which is checked; the new straps' vias to M7 stand inside
# the M7 straps. Built at the power grid stage instead, the same straps
# changed the placer's result, and the routed tile then missed setup by
# 15.5 ps (runs/route_12.rst).

# Shapes of the supplies' special wiring whose layers all lie at or below
# the given routing level, as sorted text
proc supply_shapes_up_to {level} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getRoutingLevel] > $level} {
            continue
          }
          set kind [$via getName]
        } else {
          if {[[$box getTechLayer] getRoutingLevel] > $level} {
            continue
          }
          set kind [[$box getTechLayer] getName]
        }
        lappend shapes "$name $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

set m7_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set kept_shapes [supply_shapes_up_to $m7_level]

foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# pdn.tcl's grid, with M8 and M9 as above
source [file join [file dirname [info script]] pdn_grid.tcl]
define_supply_grid 2.0 7.2
pdngen

# The grid builder ends each M7 strap at the last M8 strap that it meets,
# so with M8 every 7.2 um a few M7 straps came out longer than the routed
# ones (by 0.2 um at the top of the die, and one by 15 um over a memory).
# Those straps get their routed ends back, and a via to M8 that no longer
# stands wholly on its M7 strap is taken out.
set m7 [[ord::get_db_tech] findLayer M7]
set kept_m7 [dict create]
foreach shape $kept_shapes {
  lassign $shape name kind x0 y0 x1 y1
  if {$kind eq "M7"} {
    dict lappend kept_m7 "$name $x0 $x1" [list $y0 $y1]
  }
}
set restored {}
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {![dict exists $kept_m7 "$name $x0 $x1"]} {
        continue
      }
      set spans [dict get $kept_m7 "$name $x0 $x1"]
      if {[list $y0 $y1] in $spans} {
        continue
      }
      foreach span $spans {
        lassign $span k0 k1
        if {$k0 < $y1 && $k1 > $y0} {
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $m7 $x0 $k0 $x1 $k1 STRIPE
          lappend restored [list $name $x0 $x1 $k0 $k1]
          break
        }
      }
    }
  }
}
set vias_out 0
foreach strap $restored {
  lassign $strap name x0 x1 k0 k1
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getBottomLayer] ne $m7} {
        continue
      }
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      if {[$box yMax] <= $k0 || [$box yMin] >= $k1} {
        odb::dbSBox_destroy $box
        incr vias_out
      } elseif {[$box yMin] < $k0 || [$box yMax] > $k1} {
        odb::dbSBox_destroy $box
        incr vias_out
      }
    }
  }
}
puts "top straps: [llength $restored] M7 straps given their routed ends, $vias_out vias to M8 taken out"

set rebuilt_shapes [supply_shapes_up_to $m7_level]
if {$rebuilt_shapes ne $kept_shapes} {
  set count [dict create]
  foreach shape $kept_shapes {
    dict incr count $shape 1
  }
  foreach shape $rebuilt_shapes {
    dict incr count $shape -1
  }
  set lost 0
  set added 0
  dict for {shape left} $count {
    if {$left > 0} {
      incr lost $left
      puts "top straps: lost $shape"
    } elseif {$left < 0} {
      incr added [expr {-$left}]
      puts "top straps: new $shape"
    }
  }
  error "top straps: the rebuilt grid differs on M1 to M7 ($lost shapes lost, $added new)"
}
puts "top straps: [llength $kept_shapes] supply shapes on M1 to M7 unchanged"
