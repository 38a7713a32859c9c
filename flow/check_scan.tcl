source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build/reports/scan_chains.tsv"}]
set work $build/scan_shift
read_db $::env(DATABASE)

set block [ord::get_db_block]
set failures 0
set chain_count 12
set balance_pct 2.0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Follows a net back through buffers, inverters and clock gates to the
# register, latch or port that drives it, counting the inverters
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] $inversions]
      }
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return [list inst $inst $inversions]
    }
  }
  return [list none {} $inversions]
}

# CLOCK DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain([$inst getName]) [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
  }
}

# Every core_clk and ahb_clk flop is a scan flop
set plain {}
set scan_flops 0
foreach inst $flops {
  set name [$inst getName]
  if {$domain($name) in {core_clk ahb_clk}} {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    } else {
      lappend plain $name
    }
  }
}
verdict [expr {[llength $plain] == 0}] "every core_clk and ahb_clk flop is a scan flop ($scan_flops scan, [llength $plain] plain: [lrange $plain 0 4])"

# A register whose D comes straight from another domain's register or from an
# input port is a synchronizer's first stage
set sync_first {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" || ($kind eq "inst" && [info exists domain([$source getName])]
      && $domain([$source getName]) ne $domain([$inst getName]))} {
    lappend sync_first [$inst getName]
  }
}

# TRACE
# Each chain is followed back from its scan_out through SI pins and lockup
# latches to the scan_in that feeds it.
set traced [dict create]
set broken {}
for {set k 0} {$k < $chain_count} {incr k} {
  set elements {}
  set inversions 0
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set start ""
  while 1 {
    lassign [source_of $net] kind source count
    incr inversions $count
    if {$kind eq "port"} {
      set start $source
      break
    }
    if {$kind ne "inst" || [dict exists $traced [$source getName]] || [llength $elements] > 2 * [llength $flops]} {
      break
    }
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      set elements [linsert $elements 0 [list flop [$source getName] $domain([$source getName])]]
      dict set traced [$source getName] $k
      incr inversions
      set net [[$source findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set clock [lindex [source_of [[$source findITerm CLK] getNet]] 1]
      set elements [linsert $elements 0 [list lockup [$source getName] $clock]]
      dict set traced [$source getName] $k
      set net [[$source findITerm D] getNet]
    } else {
      break
    }
  }
  set chain($k) $elements
  set parity($k) [expr {$inversions % 2}]
  if {$start ne "scan_in\[$k\]"} {
    lappend broken "$k ([expr {$start eq "" ? "cut" : "from $start"}])"
  }
}
verdict [expr {[llength $broken] == 0}] "$chain_count chains each run from scan_in to scan_out of the same index (broken: $broken)"

set orphans {}
foreach inst $flops {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $traced $name]} {
    lappend orphans $name
  }
}
verdict [expr {[llength $orphans] == 0}] "every scan flop lies on a chain ([llength $orphans] off: [lrange $orphans 0 4])"

# BALANCE
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length($k) [llength [lsearch -all -index 0 $chain($k) flop]]
  lappend lengths $length($k)
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
verdict [expr {$spread <= $balance_pct}] [format "chain lengths %d to %d, spread %.2f%% (at most %.0f%%)" $shortest $longest $spread $balance_pct]

# LOCKUPS
# Between two flops of different domains stands exactly one negative-level
# latch, clocked by the first domain. Nowhere else does one stand.
set missing {}
set misplaced {}
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous {}
  foreach element $chain($k) {
    lassign $element kind name clock
    if {$kind eq "lockup"} {
      incr lockups
      lassign $previous previous_kind previous_name previous_clock
      if {$previous_kind ne "flop" || $clock ne $previous_clock} {
        lappend misplaced "$k:$name"
      }
    } elseif {$previous ne ""} {
      lassign $previous previous_kind previous_name previous_clock
      if {$previous_kind eq "flop" && $previous_clock ne $clock} {
        lappend missing "$k:$previous_name>$name"
      }
      if {$previous_kind eq "lockup" && $previous_clock eq $clock} {
        lappend misplaced "$k:$previous_name"
      }
    }
    set previous $element
  }
}
verdict [expr {[llength $missing] == 0 && [llength $misplaced] == 0}] \
  "a lockup latch at every domain change, clocked by the domain it leaves ($lockups latches; missing: [lrange $missing 0 3]; misplaced: [lrange $misplaced 0 3])"

# SYNCHRONIZERS
# A first stage never ends a chain, and the next element after it is a flop
# of its own domain, so that it feeds nothing else.
set at_ends {}
set exposed {}
for {set k 0} {$k < $chain_count} {incr k} {
  set count [llength $chain($k)]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $chain($k) $i] kind name clock
    if {$kind ne "flop" || [lsearch -exact $sync_first $name] < 0} {
      continue
    }
    if {$i == 0 || $i == $count - 1} {
      lappend at_ends "$k:$name"
    } else {
      lassign [lindex $chain($k) [expr {$i + 1}]] next_kind next_name next_clock
      if {$next_kind ne "flop" || $next_clock ne $clock} {
        lappend exposed "$k:$name"
      }
    }
  }
}
verdict [expr {[llength $at_ends] == 0}] "no chain starts or ends on a synchronizer's first stage ([llength $sync_first] first stages; at ends: $at_ends)"
verdict [expr {[llength $exposed] == 0}] "each synchronizer first stage feeds the next flop of its own domain (not so: $exposed)"

# CHAIN LIST
# The list written at stitching must match the netlist element by element,
# since the tester's patterns and the shift below are built from it.
set listed [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set listed_length($k) 0
  set listed_parity($k) 0
}
set file [open $chain_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] k position kind name clock inversion
  if {$kind eq "port"} {
    set listed_parity($k) $inversion
  } else {
    dict lappend listed $k [list $kind $name $clock]
    if {$kind eq "flop"} {
      incr listed_length($k)
    }
  }
}
close $file
set differ {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {![dict exists $listed $k] || [dict get $listed $k] ne $chain($k) || $listed_parity($k) != $parity($k)} {
    lappend differ $k
  }
}
verdict [expr {[llength $differ] == 0}] "chain list $chain_file matches the netlist, inversions included (differ: $differ)"

# SHIFT SIMULATION
# The netlist is written from the database and simulated with cell models
# made from the kit's Liberty. Those leave out the clock gate, so its model
# is written here. All three clock pins take one clock, as on the tester, and
# every chain shifts its own random stream at once. Each scan_out must give
# the stream back after as many cycles as its chain has flops, inverted when
# the chain is odd.
file mkdir $work
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/pwc_netlist.v

set liberty {}
foreach lib $cell_libs(SS) {
  if {[string match *.gz $lib]} {
    set copy $work/[file rootname [file tail $lib]]
    exec gzip -dc $lib > $copy
    lappend liberty $copy
  } else {
    lappend liberty $lib
  }
}
set script {}
foreach lib $liberty {
  append script "read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
}
append script "write_verilog -noattr $work/cells.v"
exec yosys -q -p $script 2>@1

set icg [open $work/clock_gate.v w]
foreach flavour $vt_flavours {
  puts $icg "module ICGx1_ASAP7_75t_$flavour (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $icg

set cycles [expr {[tcl::mathfunc::max {*}[lmap {k count} [array get listed_length] {set count}]] + 256}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - index
  if {![info exists width($base)]} {
    set width($base) 0
    set direction($base) [$bterm getIoType]
    lappend ports $base
  }
  if {$index ne ""} {
    set width($base) [expr {max($width($base), $index + 1)}]
  }
}
expr {srand(1)}
set bench [open $work/scan_shift.v w]
puts $bench "`timescale 1ns/1ps
module scan_shift;
  reg clock = 0;
  reg \[11:0\] scan_in = 0;
  wire \[11:0\] scan_out;
  reg \[$cycles-1:0\] stream \[0:11\];
  integer length \[0:11\];
  integer inverted \[0:11\];
  integer compared \[0:11\];
  integer wrong \[0:11\];
  integer cycle;
  integer k;
  integer failed;"
set connections {}
foreach base $ports {
  set range [expr {$width($base) > 0 ? "\[$width($base)-1:0\] " : ""}]
  set size [expr {max($width($base), 1)}]
  if {$base in {core_clk ahb_clk tck}} {
    lappend connections ".$base\(clock\)"
  } elseif {$base in {scan_in scan_out}} {
    lappend connections ".$base\($base\)"
  } elseif {$base in {scan_en test_mode}} {
    lappend connections ".$base\(1'b1\)"
  } elseif {$direction($base) eq "INPUT"} {
    lappend connections ".$base\(${size}'d0\)"
  } else {
    puts $bench "  wire ${range}unused_$base;"
    lappend connections ".$base\(unused_$base\)"
  }
}
puts $bench "  pwc dut ([join $connections {, }]);
  always #5 clock = ~clock;
  initial begin"
for {set k 0} {$k < $chain_count} {incr k} {
  set bits ""
  for {set i 0} {$i < $cycles} {incr i} {
    append bits [expr {int(rand() * 2)}]
  }
  puts $bench "    stream\[$k\] = ${cycles}'b$bits;
    length\[$k\] = $listed_length($k);
    inverted\[$k\] = $listed_parity($k);"
}
puts $bench "    for (k = 0; k < 12; k = k + 1) begin
      compared\[k\] = 0;
      wrong\[k\] = 0;
    end
    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      for (k = 0; k < 12; k = k + 1)
        scan_in\[k\] = stream\[k\]\[$cycles - 1 - cycle\];
      @(posedge clock);
      @(negedge clock);
      for (k = 0; k < 12; k = k + 1)
        if (cycle >= length\[k\] - 1) begin
          compared\[k\] = compared\[k\] + 1;
          if (scan_out\[k\] !== (stream\[k\]\[$cycles - 1 - (cycle - length\[k\] + 1)\] ^ inverted\[k\]))
            wrong\[k\] = wrong\[k\] + 1;
        end
    end
    failed = 0;
    for (k = 0; k < 12; k = k + 1) begin
      \$display(\"chain %0d: %0d flops, %0d bits compared, %0d wrong\", k, length\[k\], compared\[k\], wrong\[k\]);
      if (wrong\[k\] != 0 || compared\[k\] < 256)
        failed = failed + 1;
    end
    \$display(\"SHIFT %0s\", failed ? \"FAILED\" : \"PASSED\");
    \$finish;
  end
endmodule"
close $bench

set models [lmap model [glob tb/fakeram7_*.v] {file normalize $model}]
exec iverilog -g2005 -o $work/scan_shift.vvp -s scan_shift $work/scan_shift.v $work/pwc_netlist.v \
  $work/cells.v $work/clock_gate.v {*}$models > $work/compile.log 2>@1
set output [exec vvp -n $work/scan_shift.vvp 2>@1]
set file [open $work/shift.log w]
puts $file $output
close $file
puts $output
verdict [regexp {SHIFT PASSED} $output] "scan shift simulation through all $chain_count chains at once ($cycles cycles)"

puts [expr {$failures ? "SCAN CHECK FAILED: $failures" : "SCAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
