source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set input $::env(ECO_INPUT)
set_thread_count $::env(THREADS)

# READ
# The ECO's rounds have removed the wires of every net that they changed and
# given those nets new guides. The other nets keep their wires, which the
# detailed router reads as routed and leaves alone in its first three passes,
# so that it connects only the changed nets. A session without timing data
# leaves the router as much memory as possible.
read_db $build/$input.odb
set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}

# DETAILED ROUTE
# The router can stop on a pin of an untouched net that its pin access on the
# routed block left without an access point (DRT-1231). That net loses its
# wires too, and the route starts again.
proc route_once {} {
  global block build rerouted restarts route_log
  set route_arguments [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$restarts >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "detailed routing failed: $message"
    }
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr rerouted
    incr restarts
  }
}

# Signal nets named in the router's violation report
proc violating_nets {report_file} {
  global block
  set nets {}
  if {![file readable $report_file]} {
    return $nets
  }
  set file [open $report_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return $nets
}

# Violations between new cells and untouched wires can stay through every
# pass, since the router keeps the untouched wires. Each further round takes
# the wires off every signal net in a remaining violation and routes again.
set restarts 0
set passes {}
set rounds {}
route_once
foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {
  lappend passes $count
}
for {set round 1} {[lindex $passes end] > 0 && $round <= 3} {incr round} {
  set nets [violating_nets $build/reports/eco_drc.rpt]
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend rounds "round $round: [lindex $passes end] violations, [llength $nets] nets routed again"
  incr rerouted [llength $nets]
  route_once
  foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {
    lappend passes $count
  }
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
write_db $build/eco_routed.odb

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
set report [open $build/reports/eco_route.txt w]
puts $report "ECO route: $rerouted nets routed again, $restarts restarts on DRT-1231"
foreach line $rounds {
  puts $report "ECO route: $line"
}
puts $report "ECO route: router violations by pass [join $passes {, }]"
puts $report "ECO route: [lindex $passes end] violations left"
close $report

write_db $build/eco.odb
