source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
read_db $build/m1/eco.odb
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# NAMES
# The ECO's slew splits name each buffer and its output net alike, and a
# Verilog netlist keeps nets and cells in one scope, so such a cell takes a
# suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "Cells renamed apart from their nets: $renamed"

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches. The netlist leaves out taps, fill and decaps.
global_connect
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# CONGESTION
# The global router's view of the final placement, layer by layer, beside
# the one that the routing stage kept before detailed routing
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_global_routing_layer_adjustment $routing_layer_min-$routing_layer_max $routing_adjustment
adjust_macro_bands
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $build/reports/final_congestion.rpt
set table [utl::teeStringEnd]
set file [open $build/reports/final_congestion.txt w]
puts $file $table
close $file

# PICTURE
# Signal and clock routing over the cells, without the supply grid
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::fit
  save_image -width 2400 $build/reports/final.png
" false
