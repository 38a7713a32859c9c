source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# READ
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set_global_routing_layer_adjustment $routing_layer_min-$routing_layer_max $routing_adjustment
adjust_macro_bands

# THE GATE
# The script stops unless it finds the base netlist's structure, so that it
# is never applied to another layout.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

set gate [$block findInst u_tap.cell_308]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "AO21x1_ASAP7_75t_R"} {
  error "m1: u_tap.cell_308 is not the base netlist's AO21x1"
}
set a1 [[$gate findITerm A1] getNet]
set a2 [[$gate findITerm A2] getNet]
set b [[$gate findITerm B] getNet]
set y [[$gate findITerm Y] getNet]
set done_sync [$block findNet u_tap.done_sync]
set expected [list \
  A1 [driver_of $a1] u_tap.cell_199/Y \
  A2 [driver_of $a2] u_tap.cell_8/Y \
  B [driver_of $b] u_tap.cell_307/Y \
  done_sync [driver_of $done_sync] u_tap.u_status_sync.cell_2/Y]
foreach {pin found wanted} $expected {
  if {$found ne $wanted} {
    error "m1: $pin is driven by '$found', not $wanted as in the base netlist"
  }
}
set d [[$block findInst u_tap.done_seen_reg] findITerm D]
if {[$d getNet] ne $y} {
  error "m1: u_tap.cell_308 does not drive u_tap.done_seen_reg/D"
}

# EDIT
# A2 moves from the Test-Logic-Reset decode to done_sync. Both nets lose their
# wires, since the decode's wire still reaches the pin.
global_route -start_incremental
set pin [$gate findITerm A2]
$pin disconnect
$pin connect $done_sync
foreach net [list $a2 $done_sync] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# RESULT
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set report [open $build/reports/m1.txt w]
puts $report "ECO m1: u_tap.cell_308/A2 moved from [$a2 getName] ([driver_of $a2]) to [$done_sync getName]"
puts $report "ECO m1: [llength $unrouted] nets to route: [join [lsort $unrouted] {, }]"
close $report
write_db $build/eco_shift.odb
