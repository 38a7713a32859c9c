# SCAN CHAINS
# Twelve bands by height with equal flop counts, one chain a band. Every scan
# pin is on the west edge, so a chain runs east along one half of its band and
# back west along the other.
set scan_block [ord::get_db_block]
set scan_chains 12
set scan_main_domain core_clk

# UNITS
# A synchronizer's first stage travels with its second stage, right ahead of
# it, so that the first stage feeds only the next flop of its own domain.
set scan_flops {}
foreach inst [$scan_block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property ne "NULL"} {
    lappend scan_flops $inst
    set scan_domain([$inst getName]) [$property getValue]
  }
}
set scan_leading [dict create]
foreach inst $scan_flops {
  set property [odb::dbStringProperty_find $inst scan_sync_next]
  if {$property ne "NULL" && [info exists scan_domain([$property getValue])]} {
    dict set scan_leading [$property getValue] [$inst getName]
  }
}
set leaders [dict values $scan_leading]
set units {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[lsearch -exact $leaders $name] >= 0} {
    continue
  }
  set members [list $name]
  set sync 0
  if {[dict exists $scan_leading $name]} {
    set members [list [dict get $scan_leading $name] $name]
    set sync 1
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend units [list $x $y $scan_domain($name) $sync $members]
}
set flop_count [llength $scan_flops]

# BANDS
# Band b from the south serves the chain whose two pins sit b-th from the
# south, and its chain starts on the half nearer its scan_in pin.
set pin_order {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set in_y($k) [[[$scan_block findBTerm "scan_in\[$k\]"] getBBox] yCenter]
  set out_y($k) [[[$scan_block findBTerm "scan_out\[$k\]"] getBBox] yCenter]
  lappend pin_order [list $k [expr {$in_y($k) + $out_y($k)}]]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]

set units [lsort -integer -index 1 $units]
set band 0
set count 0
set band_units(0) {}
foreach unit $units {
  if {$count >= round(($band + 1) * $flop_count / double($scan_chains)) && $band < $scan_chains - 1} {
    incr band
    set band_units($band) {}
  }
  lappend band_units($band) $unit
  incr count [llength [lindex $unit 4]]
}

# SNAKE
# Other domains' flops are taken out of the snake and put back as one run
# where the first of them stood, never first or last, so that every chain
# starts and ends on the core clock like its pins.
proc scan_run_start {run} {
  if {[lindex $run 0 3] == 0} {
    return $run
  }
  for {set i 1} {$i < [llength $run]} {incr i} {
    if {[lindex $run $i 3] == 0} {
      set first [lindex $run 0]
      lset run 0 [lindex $run $i]
      lset run $i $first
      return $run
    }
  }
  return $run
}

for {set band 0} {$band < $scan_chains} {incr band} {
  set chain [lindex $pin_order $band]
  set half [expr {[llength $band_units($band)] / 2}]
  set lower [lrange $band_units($band) 0 [expr {$half - 1}]]
  set upper [lrange $band_units($band) $half end]
  if {$in_y($chain) <= $out_y($chain)} {
    set snake [concat [lsort -real -index 0 $lower] [lsort -real -decreasing -index 0 $upper]]
  } else {
    set snake [concat [lsort -real -index 0 $upper] [lsort -real -decreasing -index 0 $lower]]
  }

  set main {}
  set others [dict create]
  foreach unit $snake {
    set domain [lindex $unit 2]
    if {$domain eq $scan_main_domain} {
      lappend main $unit
    } else {
      if {![dict exists $others $domain]} {
        dict set others $domain [list [llength $main]]
      }
      dict lappend others $domain $unit
    }
  }
  set runs {}
  set start 0
  foreach domain [lsort [dict keys $others]] {
    set at [expr {min(max([lindex [dict get $others $domain] 0], 1), [llength $main] - 1)}]
    set run [lrange [dict get $others $domain] 1 end]
    lappend runs [lrange $main $start [expr {$at - 1}]] $run
    set start $at
  }
  lappend runs [lrange $main $start end]

  # A first stage never opens a run, where a lockup latch or scan_in feeds it
  set order($chain) {}
  foreach run $runs {
    if {[llength $run] > 0} {
      lappend order($chain) [scan_run_start $run]
    }
  }
}

# SCAN ENABLE
# SE leaves the tie cell that held it low through placement for the net that
# the scan_en port buffer drives. The flow's electrical repair then builds
# its tree.
set enable_net [[$scan_block findBTerm scan_en] getNet]
while {[llength [$enable_net getITerms]] == 1} {
  set load [lindex [$enable_net getITerms] 0]
  if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
    break
  }
  set enable_net [[[$load getInst] findITerm Y] getNet]
}
set tied_net [$scan_block findNet scan_enable_tied]
foreach inst $scan_flops {
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable_net
}
odb::dbInst_destroy [$scan_block findInst scan_enable_tie]
odb::dbNet_destroy $tied_net

# STITCH
# Every SDFH inverts (it has only QN), so a chain inverts when its length is
# odd. A lockup latch is open while its clock is low, so it holds the last bit
# of its domain through the next rising edge of the other.
set lockup_master [[ord::get_db] findMaster DLLx1$cell_suffix]
set buffer_master [[ord::get_db] findMaster BUFx2$cell_suffix]
set core_box [$scan_block getCoreArea]

proc scan_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_output_net {inst name} {
  set iterm [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# The scan outputs leave the tie cell that held them low, and a tie cell left
# with no load goes
set tied_nets {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set out_term [$scan_block findBTerm "scan_out\[$k\]"]
  if {[$out_term getNet] ne "NULL"} {
    lappend tied_nets [$out_term getNet]
    $out_term disconnect
  }
}
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set chain_rows {}
set summary {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set in_term [$scan_block findBTerm "scan_in\[$k\]"]
  set out_term [$scan_block findBTerm "scan_out\[$k\]"]

  # Port buffers stand just inside the west core edge, level with their pins
  set in_buffer [odb::dbInst_create $scan_block $buffer_master "scan_in_buffer$k"]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set net [odb::dbNet_create $scan_block "scan_in_buffered$k"]
  [$in_buffer findITerm Y] connect $net
  scan_place $in_buffer [$core_box xMin] [expr {min(max($in_y($k), [$core_box yMin]), [$core_box yMax])}]
  lappend chain_rows [list $k 0 port "scan_in\[$k\]" - 0]

  set previous_domain ""
  set previous_flop ""
  set position 1
  set length 0
  set lockups 0
  set domains {}
  foreach run $order($k) {
    foreach unit $run {
      foreach name [lindex $unit 4] {
        set flop [$scan_block findInst $name]
        set domain $scan_domain($name)
        if {$previous_domain ne "" && $domain ne $previous_domain} {
          set lockup [odb::dbInst_create $scan_block $lockup_master "scan_lockup${k}_$lockups"]
          [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
          [$lockup findITerm D] connect $net
          set net [odb::dbNet_create $scan_block "scan_lockup${k}_${lockups}_q"]
          [$lockup findITerm Q] connect $net
          scan_place $lockup [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
          lappend chain_rows [list $k $position lockup [$lockup getName] $previous_domain [expr {$length % 2}]]
          incr position
          incr lockups
        }
        if {$domain ne $previous_domain} {
          lappend domains $domain
        }
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $net
        set net [scan_output_net $flop "scan_chain${k}_$position"]
        incr length
        lappend chain_rows [list $k $position flop $name $domain [expr {$length % 2}]]
        incr position
        set previous_domain $domain
        set previous_flop $flop
      }
    }
  }

  set out_net [odb::dbNet_create $scan_block "scan_out\[$k\]"]
  if {$out_net eq "NULL"} {
    error "net scan_out\[$k\] still serves other loads"
  }
  $out_term connect $out_net
  set out_buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer$k"]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net
  scan_place $out_buffer [$core_box xMin] [expr {min(max($out_y($k), [$core_box yMin]), [$core_box yMax])}]
  lappend chain_rows [list $k $position port "scan_out\[$k\]" - [expr {$length % 2}]]
  lappend summary [list $k $length $lockups $domains [expr {$length % 2}] \
    [lindex $order($k) 0 0 4 0] $name]
}

# REPORTS
# scan_chains.tsv lists every chain in shift order, from its scan_in to its
# scan_out, with the inversion from scan_in up to each element's output.
set file [open $build/reports/scan_chains.tsv w]
puts $file [join {chain position kind name domain inversion} \t]
foreach row $chain_rows {
  puts $file [join $row \t]
}
close $file

set lengths [lmap entry $summary {lindex $entry 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set file [open $build/reports/scan_chains.txt w]
puts $file [format "%d chains, %d scan flops, lengths %d to %d (spread %.2f%%)" $scan_chains $flop_count \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
puts $file ""
puts $file [format "%-5s  %6s  %7s  %-9s  %-26s  %s" chain length lockups inverting domains "first and last flop"]
foreach entry $summary {
  lassign $entry k length lockups domains odd first last
  puts $file [format "%-5d  %6d  %7d  %-9s  %-26s  %s ... %s" $k $length $lockups [expr {$odd ? "yes" : "no"}] \
    [join $domains " > "] $first $last]
}
close $file
puts [format "Scan chains: %d, lengths %d to %d, %d lockup latches" $scan_chains $shortest $longest \
  [::tcl::mathop::+ {*}[lmap entry $summary {lindex $entry 2}]]]
