source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
# One view a session. A timing model reads its own corner's Liberty only, so
# that no other corner's delays reach it.
set corner SS
if {$view eq "timing"} {
  set corner $::env(CORNER)
}
read_db $build/final.odb
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build/handoff/pwc.lef
}

# CONSTRAINTS
# Each mode as the layout resolves it, with the port budgets counted from the
# registers that hold the clocks' mean arrival
if {$view eq "constraints"} {
  set mode $::env(MODE)
  read_spef $build/final.spef
  foreach file $sdc_files($mode) {
    read_sdc $file
  }
  write_sdc -no_timestamp $build/handoff/pwc_$mode.sdc
}

# TIMING MODEL
# From the functional constraints without their driving cells, since the
# model would count a port's driving cell into every arc. The clocks' source
# latency is zero, so that the model carries only the block's own.
if {$view eq "timing"} {
  read_spef $build/final.spef
  foreach file $sdc_files(func) {
    set source [open $file]
    set kept {}
    foreach line [split [read $source] \n] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
      }
    }
    close $source
    set copy $build/handoff/model_$corner.sdc
    set target [open $copy w]
    puts $target [join $kept \n]
    close $target
    read_sdc $copy
    file delete $copy
  }
  read_spef $build/final.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name pwc_$corner -cell_name pwc $build/handoff/pwc_$corner.lib
}
