source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1010

# READ
# The global route database at SS in func, with the router's parasitics, as
# the global route stage times it.
read_db $build/$stage.odb
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
foreach file $sdc_files(func) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# MACRO PATHS
# The worst path to each macro input pin and from the macros' outputs, and
# the worst of each in full.
set macros [get_cells -hier -filter "ref_name =~ fakeram*"]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set report $build/reports/macro_paths_$stage.txt
report_checks -to $inputs -group_path_count 40 -endpoint_path_count 1 -format end -path_delay max > $report
report_checks -from $outputs -group_path_count 20 -endpoint_path_count 1 -format end -path_delay max >> $report
report_checks -to $inputs -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -from $outputs -path_delay max -fields {fanout cap slew} -digits 1 >> $report
