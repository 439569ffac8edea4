# Libraries, corners and session settings of the tile layout

source [file join [file dirname [info script]] .. lib stage.tcl]

set design ldpc_tile
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set sdc_file $::env(SDC_FILE)

set_thread_count $::env(THREADS)

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# Timing views: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold. A session
# that writes the tile's own timing model loads its one corner alone, because
# with several loaded the model mixes their delays.
set timing_corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set timing_corners [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $timing_corners]
foreach {corner tag} $timing_corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The memories have one typical view, used at both corners.
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# Cells kept from repair: fractional drives, scan flops and clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signal routing stays on M2 to M7, so M8 and M9 carry supply only. The
# platform gives M8 and M9 no resistance, which stops grid analysis, so they
# get the extraction rules' values.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}
