source flow/settings.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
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

# OUTLINE
# The specification's figures: a 4:1 outline at 53% utilization, held to
# one point once the tree and repair are in. At placement the cells still
# lack them, so there the utilization may stand up to 8 points below the
# target. Fill and decap cells are not counted.
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 4.0) < 0.02}] [format "outline %.2f x %.2f um, ratio %.3f (4:1)" $core_width $core_height $ratio]

set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
set placed [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "place"}]
set lowest [expr {$placed ? 45.0 : 52.0}]
verdict [expr {$utilization <= 54.0 && $utilization >= $lowest}] \
  [format "utilization %.1f%% (%.0f%% to 54%%)" $utilization $lowest]
verdict [expr {$target_utilization == 0.53 && $aspect_ratio == 4.0}] "floorplan settings at 53% and 4:1"
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= 35.0}] [format "SLVT %.1f%% of %d cells (at most 35%%)" $share $cells]

# MACROS
# Eight bank macros in one row flush with the north core edge, as four pairs
# whose pin edges face a 20 um channel, pairs 6 um apart, and the hint macro
# at the west end with its pins facing east.
set banks {}
set hint ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $bank_macro} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  } elseif {$name eq $hint_macro} {
    set hint $inst
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
verdict [expr {[llength $banks] == 8 && $hint ne ""}] "eight $bank_macro and one $hint_macro"

proc pin_side {inst} {
  set box [$inst getBBox]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set total [expr {$total + [[$iterm getBBox] xCenter]}]
      incr count
    }
  }
  return [expr {$total / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# Flush means within one M4 pitch, where the macros' pins stay on track
set flush [expr {0.048 * $dbu}]
foreach inst [concat $banks [list $hint]] {
  set box [$inst getBBox]
  verdict [expr {[$core yMax] - [$box yMax] < $flush}] "[$inst getName] flush with the north core edge"
}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [lindex $banks [expr {2 * $pair}]]
  set right [lindex $banks [expr {2 * $pair + 1}]]
  set channel [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
  verdict [expr {[pin_side $left] eq "east" && [pin_side $right] eq "west" && [$left getOrient] eq "MY"}] \
    "pair $pair pin edges face their channel ([$left getOrient] [$right getOrient])"
  verdict [expr {abs($channel - 20.0) < 0.06}] [format "pair %d channel %.2f um (20)" $pair $channel]
  if {$pair < 3} {
    set next [lindex $banks [expr {2 * $pair + 2}]]
    set gap [expr {([[$next getBBox] xMin] - [[$right getBBox] xMax]) / $dbu}]
    verdict [expr {abs($gap - 6.0) < 0.06}] [format "gap after pair %d %.2f um (6)" $pair $gap]
  }
}
verdict [expr {[pin_side $hint] eq "east" && [[$hint getBBox] xMin] == [$core xMin]}] "hint macro at the west end, pins facing east"

# KEEP-OUTS
# No row and no cell within a halo of any macro, and no row between two pairs
set halo [expr {round($macro_halo * $dbu)}]
verdict [expr {$macro_halo >= 2.0}] "macro halo $macro_halo um (at least 2)"
set row_hits 0
set cell_hits 0
foreach macro [concat $banks [list $hint]] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      incr row_hits
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [$inst getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      incr cell_hits
    }
  }
}
verdict [expr {$row_hits == 0}] "no row inside a macro halo ($row_hits found)"

set gap_rows 0
for {set pair 0} {$pair < 3} {incr pair} {
  set x0 [[[lindex $banks [expr {2 * $pair + 1}]] getBBox] xMax]
  set x1 [[[lindex $banks [expr {2 * $pair + 2}]] getBBox] xMin]
  set y0 [[[lindex $banks 0] getBBox] yMin]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMax] > $y0} {
      incr gap_rows
    }
  }
}
verdict [expr {$gap_rows == 0}] "no row between two pairs ($gap_rows found)"
verdict [expr {$cell_hits == 0}] "no cell inside a macro halo ($cell_hits found)"

# PINS
# Walker w in the w-th quarter of the south edge, the fill port in the middle
# fourth of it, the maintenance port in the middle fourth of the north edge,
# and AHB-Lite, TAP, scan, clocks and resets on the west edge.
set width [$die dx]
set middle [expr {[$die xMin] + $width / 2.0}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [$box xCenter]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  if {[regexp {^wlk([0-3])_} $name -> walker]} {
    set ok [expr {$side eq "south" && $x >= $walker * $width / 4.0 && $x <= ($walker + 1) * $width / 4.0}]
  } elseif {[string match fill_* $name]} {
    set ok [expr {$side eq "south" && abs($x - $middle) <= $width / 8.0}]
  } elseif {[string match mnt_* $name]} {
    set ok [expr {$side eq "north" && abs($x - $middle) <= $width / 8.0}]
  } elseif {[regexp {^(ahb_h|scan_|test_mode|tck|tms|tdi|tdo|trst_n|core_clk|ahb_clk|core_rst_n|ahb_rst_n)} $name]} {
    set ok [expr {$side eq "west"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides per interface ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"

# SCAN PORTS
set scan_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
verdict [expr {$scan_in == 12 && $scan_out == 12}] "twelve scan inputs and outputs ($scan_in, $scan_out)"

# ROUTING LAYERS
# Signals on M2 to M7; M8 and M9 carry only supply
verdict [expr {$routing_layer_min eq "M2" && $routing_layer_max eq "M7"}] \
  "routing layers $routing_layer_min to $routing_layer_max (M2 to M7)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
          incr high_wires
        }
      }
    }
  }
}
verdict [expr {$high_pins == 0 && $high_wires == 0}] "no signal pin or wire above M7 ($high_pins pins, $high_wires wires)"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
