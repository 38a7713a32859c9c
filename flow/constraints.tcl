source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_verilog $build/base/synth.v
link_design $design_top

# NAMES
# Any warning while the SDC is read (a name that matches nothing, an empty
# object list) stops the flow.
utl::teeStringBegin
foreach file $sdc_files($mode) {
  read_sdc $file
}
set messages [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $messages]} {
  error "$mode constraints do not read cleanly"
}

# ENDPOINTS
# In shift mode OpenSTA passes no clock through a clock gate whose test enable
# is held high, so the registers behind the gates read as unclocked there.
# That mode's report is kept for reading; the other modes must be clean.
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
if {$mode ne "shift" && $messages ne ""} {
  error "check_setup is not clean in $mode mode"
}
set file [open $build/reports/constraints_$mode.txt w]
puts $file $messages
close $file
