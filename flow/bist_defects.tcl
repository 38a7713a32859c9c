set netlist $::env(NETLIST)
set work $::env(BUILD_DIR)/bist_defects
set threads $::env(THREADS)
set cases $::env(CASES)
set stdcell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set flavours {L R SL}
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "BIST DEFECT CHECK FAILED: $failures" : "BIST DEFECT CHECK PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

file mkdir $work
verdict [file readable $netlist] "netlist $netlist readable"

# CASES
# Each case is kind:macro:expected:runs. Kind and macro go to the macro
# models as +sram_defect and +sram_defect_macro, the expected fail bit and
# the number of BIST runs to the bench.
set parsed {}
foreach case $cases {
  if {[regexp {^(stuck|address|coupling|each):([0-8]|each|u_\w+):([0-8]|each|none):([0-9]+)$} $case -> kind macro expected runs]
      && $runs > 0} {
    lappend parsed [list $kind $macro $expected $runs]
  } else {
    verdict 0 "case '$case' reads as kind:macro:expected:runs"
  }
}
verdict [expr {[llength $parsed] > 0}] "[llength $parsed] defect cases"
if {$failures} {
  finish
}

# CELL MODELS
source flow/cell_models.tcl
set models $work/cells.v
set count [write_cell_models $stdcell_dir $flavours $models]
verdict [expr {$count >= 150}] "kit cell models from $stdcell_dir written to $models ($count modules a flavour)"

# COMPILE
set sources [concat [list tb/pwc_bist_defect_tb.v $netlist $models tb/ICGx1_ASAP7_75t_R.v] [lsort [glob tb/fakeram7_*.v]]]
if {[catch {exec iverilog -g2005 -o $work/bist_defect.vvp -s pwc_bist_defect_tb {*}$sources > $work/compile.log 2>@1}]} {
  verdict 0 "netlist compiles with the cell models (see $work/compile.log)"
  finish
}
verdict 1 "netlist compiles with the cell models"

# SIMULATIONS
# Up to THREADS cases run at once, each in its own vvp.
proc start_case {index} {
  global parsed work running log
  lassign [lindex $parsed $index] kind macro expected runs
  set log($index) [open $work/case$index.log w]
  set pipe [open "|vvp -n $work/bist_defect.vvp +sram_defect=$kind +sram_defect_macro=$macro +expect_macro=$expected +runs=$runs 2>@1" r]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list end_case $index $pipe]
  incr running
}

proc end_case {index pipe} {
  global status running log
  puts -nonewline $log($index) [read $pipe]
  if {![eof $pipe]} {
    return
  }
  fconfigure $pipe -blocking 1
  set status($index) [expr {[catch {close $pipe}] ? 1 : 0}]
  close $log($index)
  incr running -1
}

set running 0
set next 0
while {$next < [llength $parsed] || $running > 0} {
  while {$next < [llength $parsed] && $running < $threads} {
    start_case $next
    incr next
  }
  vwait running
}

# RESULTS
# Every line of a case's output must be understood, and every run must have
# read the status word expected.
for {set index 0} {$index < [llength $parsed]} {incr index} {
  lassign [lindex $parsed $index] kind macro expected runs
  set file [open $work/case$index.log]
  set output [read $file]
  close $file
  puts -nonewline $output
  set passed 0
  set failed 0
  set verdict_line ""
  set unparsed {}
  foreach line [split [string trimright $output \n] \n] {
    if {[regexp {^PASS } $line]} {
      incr passed
    } elseif {[regexp {^FAIL } $line]} {
      incr failed
    } elseif {[regexp {^BENCH (PASSED|FAILED)$} $line -> verdict_line]} {
    } elseif {![regexp {^\S+: \$finish called at .*$} $line]} {
      lappend unparsed $line
    }
  }
  verdict [expr {$status($index) == 0 && [llength $unparsed] == 0 && $passed == $runs + 1 && $failed == 0
                 && $verdict_line eq "PASSED"}] \
    "$kind defect in macro $macro, $runs runs, fail bit $expected expected: $passed of [expr {$runs + 1}] checks passed, $failed failed, [llength $unparsed] lines not understood ($work/case$index.log)"
}
finish
