# Synthesis of the tile with gatesyn, at the slow corner
#
#   gatesyn tools/synth.tcl OUT_DIR CNU_COUNT THREADS SDC RTL_FILES..

lassign $argv out_dir cnu_count threads sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir/reports

set_thread_count $threads

# Libraries
# LVT comes first and sets the units. SLVT is offered at its leakage price.
# RVT is read for the clock gate that the RTL instantiates and for the
# port driver of the constraints, and is barred otherwise. The memories'
# Liberty comes last.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# Cells
# Every flop must have a scan twin of the same polarity (SDFHx1 to x3 for
# DFFHQNx1 to x3), so DFFHQx4, falling-edge flops and latches are barred.
# DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# Design
read_rtl -top ldpc_tile -include rtl -parameter CNU_COUNT=$cnu_count $rtl_files
set_reset_inputs {rst_n ring_rst_n}

# Registers stay one to one with the RTL, in the same polarity, so that the
# equivalence checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is grouped in the netlist, with logic optimised across the
# borders, so that each cell name begins with the path of its unit.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that an enable holds open would otherwise be removed.
set_dont_touch [get_cells -hierarchical u_icg]

synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/reports/results.txt
report_self_check > $out_dir/reports/self_check.txt
report_estimate > $out_dir/reports/estimate.txt
report_checks -path_count 200 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 5 > $out_dir/reports/paths.txt
report_check_types -max_slew -max_capacitance > $out_dir/reports/electrical.txt
report_cell_usage -flat > $out_dir/reports/cells.txt

write_netlist -flat -paths $out_dir/ldpc_tile.v
write_netlist $out_dir/ldpc_tile_units.v
