# Port placement: input stream west, output stream east, the rest north

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_scan

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [ord::get_die_area]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set middle [expr {$die_height / 2}]

# Input beats enter at mid-height, next to the packer
set input_span 40.0
set_io_pin_constraint -pin_names [port_names in_*] \
  -region left:[expr {$middle - $input_span / 2}]-[expr {$middle + $input_span / 2}]

# Output beats and status toward the collector
set output_span 60.0
set_io_pin_constraint -pin_names [port_names out_*] \
  -region right:[expr {$middle - $output_span / 2}]-[expr {$middle + $output_span / 2}]

# The clock enters at the middle of the north edge, where its tree starts
# M5 tracks lie 12 nm off the 48 nm grid.
set clock_x [expr {0.012 + [snap [expr {$die_width / 2}] 0.048]}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [lindex $die 3]] \
  -pin_size {0.024 0.192}

# Scan chains 0 to 14 are stitched in slices of the die from west to east,
# each running down and back up its slice, so both ports of chain k stand
# side by side at the top of slice k.
set clk_chains 15
set slice [expr {$die_width / $clk_chains}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set x [expr {0.012 + [snap [expr {($chain + 0.5) * $slice}] 0.048]}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 \
    -location [list [expr {$x - 0.48}] [lindex $die 3]] -pin_size {0.024 0.192}
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 \
    -location [list [expr {$x + 0.48}] [lindex $die 3]] -pin_size {0.024 0.192}
}

# Ring, reset and test ports share the rest of the north edge. Chain 15
# shifts on ring_clk, so its ports go with the ring's.
set north_ports [concat \
  [port_names rst_n] [port_names ring_*] [port_names test_mode] [port_names scan_en] \
  [port_names {scan_in[15]}] [port_names {scan_out[15]}]]
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -group -order -pin_names [concat \
  [port_names ring_in] [port_names {scan_in[15]}] [port_names {scan_out[15]}] \
  [port_names ring_out]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 4 \
  -min_distance_in_tracks

save_stage 3_pins
