# Tile constraints in ps and fF, shared by the modes. Read alone, this file
# gives the functional mode.

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Mode
# Functional mode holds scan_en and test_mode low, shift mode high, so the
# scan multiplexers pass the functional data in one and the chains in the
# other, and every clock gate is open in shift.
set test_level [dict get {func 0 shift 1} $sdc_mode]
set_case_analysis $test_level [get_ports scan_en]
# test_mode is held with scan_en, at the same level in both modes.
set_case_analysis $test_level [get_ports test_mode]

# Clocks
set clk_period [dict get {func 677.9 shift 10000} $sdc_mode]
set ring_clk_period [dict get {func 5000 shift 10000} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Clocks are ideal until the tree is built, propagated after.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Crossings between clk and ring_clk
# The two clocks are asynchronous, and every crossing belongs to the ring
# node's handshake. Request and acknowledge enter two-flop synchronizers, and
# the offset and the counter snapshot are held while the other side samples
# them.
# Each crossing path must settle within one clk period, well inside the two
# synchronizer stages that qualify the held data.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# Bounded as above, in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n is asserted asynchronously and reaches only the clear pins of its
# synchronizer, so it has no clock. Its wire is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# An asynchronous assertion has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise, bounded to one ring_clk period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_clk_period
# An asynchronous assertion has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# Drivers, loads and transition limits
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]
set_max_transition 120 [current_design]
set_max_transition -clock_path 90 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10%.
foreach memory {fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_clk_edge [at_mean_arrival ring_clk]

# Input stream, west edge
set stream_inputs [get_ports {in_data[*] in_valid in_sof}]
set_input_delay {*}$clk_edge -max 270 $stream_inputs
set_input_delay {*}$clk_edge -min 0 $stream_inputs

# Output stream, east edge
set stream_outputs [get_ports {out_data[*] out_valid out_sof out_status[*]}]
set_output_delay {*}$clk_edge -max 305 $stream_outputs
set_output_delay {*}$clk_edge -min 0 $stream_outputs

# Register ring, north edge
set_input_delay {*}$ring_clk_edge -max 2500 [get_ports ring_in]
set_input_delay {*}$ring_clk_edge -min 0 [get_ports ring_in]
set_output_delay {*}$ring_clk_edge -max 2500 [get_ports ring_out]
set_output_delay {*}$ring_clk_edge -min 0 [get_ports ring_out]

# Scan ports, north edge
# Chains 0 to 14 shift on clk and chain 15 on ring_clk. Each scan port takes
# the budgets of the functional ports of its clock, in both modes.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_edge -max 270 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max 305 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$ring_clk_edge -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clk_edge -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clk_edge -min 0 [get_ports {scan_out[15]}]

unset sdc_mode
