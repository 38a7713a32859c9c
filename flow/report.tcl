source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
# One session for each mode and corner, with clocks still ideal and wires
# estimated from placement
read_db $build/placed.odb
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
foreach file $sdc_files($mode) {
  read_sdc $file
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set report $build/reports/timing_${mode}_$corner.txt
set file [open $report w]
puts $file [format "%-6s %-3s setup WNS %9.1f ps TNS %11.1f ps, hold WNS %9.1f ps TNS %11.1f ps" \
  $mode $corner [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
close $file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
