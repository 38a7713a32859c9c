source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
# The global routes are kept in the database as the router's guides.
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_db $build/global_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# DETAILED ROUTE
# Antenna repair after routing costs another detailed route each round.
set route_arguments [list -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < $antenna_iterations && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/routed.odb

# FILL
# Fill of every threshold flavour, since the placer fills each gap with the
# flavour of its neighbours' implant
set fill {}
foreach flavour $vt_flavours {
  foreach master $fill_masters {
    lappend fill ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# RESULT
# Router violations are counted from its report; utilization counts cells,
# taps and macros over the core, without fill.
set violations 0
set file [open $build/reports/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set report [open $build/reports/route.txt w]
puts $report "Router violations $violations"
puts $report "Antenna violations [check_antennas]"
puts $report [format "Utilization %.1f%% (%.0f of %.0f um2)" [expr {100 * $used_area / $core_area}] $used_area $core_area]
close $report

write_db $build/route.odb
