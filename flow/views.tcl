source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set handoff $build/handoff
set_thread_count $::env(THREADS)
suppress_message STA 1212

set written_by "Written by make handoff (flow/views.tcl) from the final database"

# CONSTRAINT FILES
# Runs a mode's SDC files command by command, leaving out the commands named
# in skip. With a channel, each command is also written there as plain SDC:
# comments stay, the arrival helper goes, and the files' variables are
# written out in full, so that the result reads without this project's files.
proc run_constraints {files skip {channel ""}} {
  set replacements {}
  foreach file $files {
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set command ""
    foreach line $lines {
      if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
        if {$channel ne ""} {
          puts $channel $line
        }
        continue
      }
      append command $line \n
      if {![info complete $command]} {
        continue
      }
      set text [string trimright $command]
      set command ""
      regexp {^\s*(\S+)} $text -> name
      if {$name in $skip} {
        continue
      }

      # On a built tree the arrival helper propagates every clock, so the
      # plain SDC does that in its place.
      if {$name eq "source"} {
        uplevel #0 $text
        if {$channel ne ""} {
          puts $channel "# Clocks through the built tree\nset_propagated_clock \[all_clocks\]"
        }
        continue
      }
      if {[regexp {^\s*set\s+(\w+)\s+(.*)$} $text -> variable expression]} {
        set expression [string map $replacements $expression]
        set value [uplevel #0 [list set $variable [uplevel #0 [list subst $expression]]]]
        if {[regexp {^\[at_mean_arrival\M} $expression]} {
          set expression "-clock [lindex $value 1]"
          if {[llength $value] == 4} {
            append expression " -reference_pin \[get_pins {[sta::get_full_name [lindex $value 3]]}\]"
          }
        }
        lappend replacements "{*}\$$variable" $expression "\$$variable" $expression
        set replacements [lsort -stride 2 -index 0 -decreasing $replacements]
        continue
      }

      set text [string map $replacements $text]
      if {$channel ne ""} {
        puts $channel $text
      }
      uplevel #0 $text
    }
  }
}

# READ
# One view a session. A timing model reads its own corner's Liberty only, so
# that no other corner's delays reach it. The constraints are resolved with
# all three corners loaded, so that each budget's reference register is the
# one nearest its clock's mean arrival at every corner. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
read_db $build/final.odb
set corners SS
if {$view eq "timing"} {
  set corners $::env(CORNER)
} elseif {$view eq "constraints"} {
  set corners {SS TT FF}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $cell_libs($corners) $macro_libs] {
    read_liberty $lib
  }
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ABSTRACT
# Signal pins as placed on the die edge, the supply straps on M8 and M9 as the
# power pins where the bumps feed the grid, and M1 to M7 obstructed over the
# whole block but for a notch around each pin, one spacing wide, so that a
# wire can reach the pin along its track from outside. The kit's LEFs carry
# no antenna figures, so the pins carry none either.

# A layer's obstruction as rectangles around the notches, cut in slabs along
# the layer's direction, in which its pins leave the block
proc notched_layer {notches direction} {
  global die
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set order {0 1 2 3}
  if {$direction eq "VERTICAL"} {
    set order {1 0 3 2}
  }
  set notches [lmap notch $notches {lmap index $order {lindex $notch $index}}]
  lassign [lmap index $order {lindex $outline $index}] low_x low_y high_x high_y

  set edges [list $low_x $high_x]
  foreach notch $notches {
    lappend edges [lindex $notch 0] [lindex $notch 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set previous {}
  set open {}
  foreach start [lrange $edges 0 end-1] end [lrange $edges 1 end] {
    set gaps {}
    foreach notch $notches {
      lassign $notch x0 y0 x1 y1
      if {$x0 <= $start && $x1 >= $end} {
        lappend gaps [list $y0 $y1]
      }
    }
    set spans {}
    set bottom $low_y
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap y0 y1
      if {$y0 > $bottom} {
        lappend spans [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $high_y} {
      lappend spans [list $bottom $high_y]
    }
    if {$spans eq $previous} {
      foreach index $open {
        lset rects $index 2 $end
      }
    } else {
      set open {}
      foreach span $spans {
        lappend open [llength $rects]
        lappend rects [list $start [lindex $span 0] $end [lindex $span 1]]
      }
    }
    set previous $spans
  }
  return [lmap rect $rects {lmap index $order {lindex $rect $index}}]
}

if {$view eq "abstract"} {
  set lef [open $handoff/pwc.lef w]
  puts $lef "# $written_by"
  puts $lef "VERSION 5.8 ;"
  puts $lef "BUSBITCHARS \"\[\]\" ;"
  puts $lef "DIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
  puts $lef "MACRO $design_top"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN $design_top 0 0 ;"
  puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

  # Signal pins
  set clock_ports {core_clk ahb_clk tck}
  set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
  foreach bterm $bterms {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $lef "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        puts $lef "      LAYER [$layer getName] ;"
        puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
        set space [$layer getSpacing]
        lappend notches([$layer getName]) [list \
          [expr {max([$die xMin], [$box xMin] - $space)}] [expr {max([$die yMin], [$box yMin] - $space)}] \
          [expr {min([$die xMax], [$box xMax] + $space)}] [expr {min([$die yMax], [$box yMax] + $space)}]]
      }
      puts $lef "    END"
    }
    puts $lef "  END $name"
  }

  # Power pins
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [$net getSigType] ;"
    puts $lef "    PORT"
    foreach layer_name {M8 M9} {
      puts $lef "      LAYER $layer_name ;"
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
            puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
          }
        }
      }
    }
    puts $lef "    END"
    puts $lef "  END $name"
  }

  # Obstructions
  puts $lef "  OBS"
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    if {![info exists notches($layer_name)]} {
      set notches($layer_name) {}
    }
    set direction [[[ord::get_db_tech] findLayer $layer_name] getDirection]
    puts $lef "    LAYER $layer_name ;"
    foreach rect [notched_layer $notches($layer_name) $direction] {
      puts $lef "      RECT [join [lmap value $rect {microns $value}]] ;"
    }
  }
  puts $lef "  END"
  puts $lef "END $design_top\n\nEND LIBRARY"
  close $lef
}

# CONSTRAINTS
# Each mode's SDC as plain SDC for the integrator's tools, with its comments.
# The port budgets name as -reference_pin the register that the arrival
# helper picked, so they still count from the clock's mean arrival.
if {$view eq "constraints"} {
  set mode $::env(MODE)
  read_spef $build/final.spef
  set sdc [open $handoff/pwc_$mode.sdc w]
  puts $sdc "# $written_by, mode $mode."
  puts $sdc "# Sources: [join $sdc_files($mode) {, }]"
  puts $sdc "# Times in ps and loads in fF, the units of the kit's Liberty"
  puts $sdc "set_units -time ps -capacitance fF\n"
  run_constraints $sdc_files($mode) {} $sdc
  close $sdc
}

# TIMING MODEL
# From the functional constraints without their driving cells and loads, so
# that every arc is the block's own. OpenSTA sets the derates aside while it
# writes the model, so the arcs carry no OCV. The clocks' source latency is
# zero, so the arcs hold only the block's own latency; the mean register
# arrival of each clock goes into the header, since the port budgets count
# from it.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  read_spef $build/final.spef
  run_constraints $sdc_files(func) {set_driving_cell set_load}
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  set arrivals {}
  foreach clock {core_clk ahb_clk tck} {
    lappend arrivals "$clock [format %.1f [mean_clock_arrival $clock]] ps"
  }
  set model $handoff/pwc_$corner.lib
  write_timing_model -library_name pwc_$corner -cell_name $design_top $model

  # Header, supply pins and outline
  # write_timing_model lists the supply ports as plain inputs and gives the
  # cell the summed area of its cells. The supplies become pg_pin groups
  # under a voltage map as in the kit's Liberty, and the area becomes the
  # block's outline.
  set file [open $model]
  set text [read $file]
  close $file
  set comment "$written_by at $corner, mode func. Mean register arrival: [join $arrivals {, }]."
  set area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
  set edits [regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text]
  incr edits [regsub {area\s*:\s*[0-9.]+\s*\n} $text "area : $area;\n" text]
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set supplies {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      set name [$net getName]
      set level [expr {$type eq "POWER" ? $voltage : 0}]
      append supplies "\n  voltage_map ($name, $level);"
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      incr edits [regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text \
        "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }" text]
    }
  }
  incr edits [regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1$supplies" text]
  if {$edits != 5} {
    error "the timing model's header, area or supply pins are not as expected ($edits edits)"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
