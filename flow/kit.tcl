set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# thresholds in use, each with its own cell LEF and Liberty
set flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $flavors { string cat $lef_dir/asap7sc7p5t_28_ $flavor _1x_220121a.lef }]
set memory_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [lmap memory $memory_masters { string cat $lef_dir/ $memory .lef }]

# liberty by corner
proc corner_libs {corner} {
  global lib_dir flavors vt_names
  set files {}
  foreach flavor $flavors {
    set vt [dict get $vt_names $flavor]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# the memories have one typical view, used at every corner
set macro_libs [lmap memory $memory_masters { string cat $lib_dir/ $memory .lib }]

# cells barred everywhere
# the fractional drives crowd pin access, DFFHQx4 has no scan twin, and the design has no latch,
# negative edge or asynchronous reset
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

set clock_gate_cell ICGx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
