source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
# Both corners in one session for the repair on global routes, as in the
# clock tree stage
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
foreach file $sdc_files(func) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_global_routing_layer_adjustment $routing_layer_min-$routing_layer_max $routing_adjustment
adjust_macro_bands

# Runs the global router and stops on any overflow that it leaves, read from
# its final congestion table, or where it prints none, from its congestion
# report, which lists every congested tile. The table is kept for the report.
proc checked_global_route {log_file congestion_file args} {
  file delete $congestion_file
  utl::teeStringBegin
  set failed [catch {global_route -congestion_report_file $congestion_file {*}$args} message]
  set log [utl::teeStringEnd]
  set file [open $log_file w]
  puts $file $log
  close $file
  if {$failed} {
    error "global routing failed: $message"
  }
  if {[regexp {\n\s*Total\s+(\d+)\s+(\d+)\s+[-\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> resource demand \
          horizontal vertical overflow]} {
    if {$overflow > 0} {
      error "global routing leaves an overflow of $overflow"
    }
    return [list $resource $demand]
  }
  if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
    error "global routing leaves congestion, listed in $congestion_file"
  }
  return {}
}

# GLOBAL ROUTE
set table [checked_global_route $build/reports/congestion.txt $build/reports/congestion.rpt \
  -congestion_iterations $global_route_iterations -verbose]
if {[llength $table] != 2} {
  error "no congestion table in the global router's output"
}
lassign $table resource demand
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# As after the tree, the test inputs are freed for the electrical and hold
# repair. The cells that repair moves or adds are routed again incrementally.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route_setup_margin

# A wire split can land in the 6 um gap between two bank pairs, which has no
# rows. The nearest row is then up to 49 um away, past the legalizer's
# default reach of 27 um.
global_route -start_incremental
set_placement_padding -instances [get_cells *u_upper*] -left $upper_padding -right $upper_padding
detailed_placement -max_displacement {60 60}
check_placement -verbose
checked_global_route $build/reports/congestion_incremental.txt $build/reports/congestion_incremental.rpt \
  -end_incremental
global_connect
estimate_parasitics -global_routing
set global_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ANTENNAS ON GLOBAL ROUTES
repair_antennas -iterations $antenna_iterations
check_placement -verbose

# RESULT
set report [open $build/reports/global_route.txt w]
puts $report "Global route: resource $resource, demand $demand, no overflow"
puts $report [format "Worst slack on global routes over SS and FF: setup %.1f ps, hold %.1f ps" $global_setup $global_hold]
puts $report "Antenna violations on global routes [check_antennas]"
close $report

write_db $build/global_route.odb
