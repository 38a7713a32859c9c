source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
# A session of its own for one mode's hold repair at SS and FF, on a
# database that the functional repair has already closed. In shift mode the
# clocks are one, so the paths between domains get their hold repair here.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/$stage.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
foreach file $sdc_files($mode) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
if {$mode eq "shift"} {
  source flow/shift_case.tcl
}
estimate_parasitics -placement

# REPAIR
source flow/hold_margin.tcl
hold_margin_on
repair_timing -hold -hold_margin $clock_hold_margin
hold_margin_off
set_placement_padding -instances [get_cells *u_upper*] -left $upper_padding -right $upper_padding
detailed_placement
check_placement -verbose
global_connect

write_db $build/$stage.odb
