# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set vt_names {L LVT R RVT SL SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $design_macros {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Liberty by corner, in the order of the threshold flavours
foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# Flops come from the first flavour
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names [lindex $vt_flavours 0]]_SS_nldm_220123.lib
set cell_suffix _ASAP7_75t_[lindex $vt_flavours 0]
