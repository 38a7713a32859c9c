source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
read_db $build/grid.odb
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
foreach file $sdc_files(func) {
  read_sdc $file
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $routing_layer_min-$routing_layer_max
set_dont_use $dont_use_cells

# PORT BUFFERS
# Synthesis buffers go, so that timing-driven placement starts from the logic
# alone. Every port that switches then gets a buffer of its own. buffer_ports
# skips inputs under case analysis, so the two test inputs get theirs by hand.
remove_buffers
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell BUFx2$cell_suffix -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# UPPER ARRAY
# The upper array's four search ports are the worst congestion, so its cells
# are spread by padding them.
set upper_cells [get_cells *u_upper*]
set_placement_padding -instances $upper_cells -left $upper_padding -right $upper_padding

# GLOBAL PLACEMENT
# A first pass without the pins gives the pin placer the cells' positions,
# then the pins move within their regions and the timing-driven pass follows.
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

estimate_parasitics -placement

# CONSTRAINT CHECK
# Port buffers changed the netlist, so every endpoint must still be constrained.
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
if {$messages ne ""} {
  error "check_setup is not clean after port buffering"
}
report_wns
report_tns

write_db $build/global_place.odb
