source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
# One session for each mode and corner. The placed design has ideal clocks and
# wires estimated from placement. From the tree on the clocks are propagated,
# and the routed design is timed on its extracted parasitics, which are read
# again after the constraints because a load set later is not timed until
# then. Clock wires of the built tree are estimated on the tree's layer.
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build/$stage.odb
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
if {$stage eq "cts"} {
  set_wire_rc -clock -layer $clock_wire_layer
}
if {$stage in {eco final}} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
foreach file $sdc_files($mode) {
  read_sdc $file
}
if {$mode eq "shift"} {
  source flow/shift_case.tcl
}
if {$stage in {eco final}} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# TIMING
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set report $build/reports/timing_${mode}_$corner.txt
if {$stage ne "placed"} {
  set report $build/reports/${stage}_timing_${mode}_$corner.txt
}
set file [open $report w]
puts $file [format "%-6s %-6s %-3s setup WNS %9.1f ps TNS %11.1f ps, hold WNS %9.1f ps TNS %11.1f ps" \
  $stage $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
close $file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
