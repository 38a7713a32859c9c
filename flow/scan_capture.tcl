set netlist $::env(NETLIST)
set chain_file $::env(CHAINS)
set work [file normalize $::env(BUILD_DIR)/scan_capture]
set stdcell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set flavours {L R SL}
set chain_count 12
set max_length 1024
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
  puts [expr {$failures ? "SCAN CAPTURE FAILED: $failures" : "SCAN CAPTURE PASSED"}]
  exit [expr {$failures ? 1 : 0}]
}

file mkdir $work
foreach {name path} [list netlist $netlist "chain list" $chain_file] {
  verdict [file readable $path] "$name $path readable"
}
if {$failures} {
  finish
}

# CHAIN LIST
# Flops in shift order from scan_in, counted without the lockup latches,
# with the inversion from scan_in to each flop's output and to scan_out.
set unparsed 0
set file [open $chain_file]
gets $file
while {[gets $file line] >= 0} {
  if {[llength [split $line \t]] != 6} {
    incr unparsed
    continue
  }
  lassign [split $line \t] k position kind name domain inversion
  if {$kind eq "flop"} {
    set name [string map {\\ {}} $name]
    incr length($k)
    set flop($name) "$k,$length($k)"
    set flop_inversion($k,$length($k)) $inversion
  } elseif {$kind eq "port" && [string match scan_out* $name]} {
    set out_inversion($k) $inversion
  } elseif {$kind ni {port lockup}} {
    incr unparsed
  }
}
close $file
set complete 1
for {set k 0} {$k < $chain_count} {incr k} {
  if {![info exists length($k)] || ![info exists out_inversion($k)] || $length($k) >= $max_length} {
    set complete 0
  }
}
verdict [expr {$complete && $unparsed == 0}] "$chain_count chains from $chain_file, [array size flop] flops ($unparsed lines not understood)"
if {$failures} {
  finish
}

# REGISTER NAMES
# Registers are named as in the RTL. Yosys names each flop after the wire
# that it drives, which is sometimes another name of the register: a port
# output, or a wider wire that contains it.
proc alias {local bit} {
  switch $local {
    a_valid { return [list head_valid -1] }
    a_needs_bank { return [list head_needs_bank -1] }
    a_request { return [list head_request $bit] }
    a_hash { return [list head_row $bit] }
    a_vmid { return [list head_key $bit] }
    a_asid { return [list head_key [expr {16 + $bit}]] }
    a_va { return [list head_key [expr {32 + $bit}]] }
    a_level { return [list head_key [expr {59 + $bit}]] }
    fill_low { return [list fill_image $bit] }
  }
  return {}
}

proc flop_name {path bit lsb} {
  global flop
  set names [list [expr {$bit < 0 ? "${path}_reg" : "$path\[[expr {$bit + $lsb}]\]_reg"}]]
  set prefix [join [lrange [split $path .] 0 end-1] .]
  set other [alias [lindex [split $path .] end] $bit]
  if {$other ne ""} {
    lassign $other local other_bit
    lappend names [expr {$other_bit < 0 ? "$prefix.${local}_reg" : "$prefix.$local\[$other_bit\]_reg"}]
  }
  foreach name $names {
    if {[info exists flop($name)]} {
      return $name
    }
  }
  return ""
}

set missing {}

# Sets a register in a loaded state: 1 the write state, 2 the read state.
# lsb is the index of the register's lowest bit in the RTL.
proc load {state path width value {lsb 0}} {
  global flop plan missing
  for {set i 0} {$i < $width} {incr i} {
    set name [flop_name $path [expr {$width == 1 ? -1 : $i}] $lsb]
    if {$name eq ""} {
      lappend missing "$path\[$i\]"
      continue
    }
    set plan($state,$flop($name)) [expr {($value >> $i) & 1}]
  }
}

# Expects a register's value in an unloaded state
set checks {}
proc expect {stage path width value {lsb 0}} {
  global checks missing
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    set name [flop_name $path [expr {$width == 1 ? -1 : $i}] $lsb]
    if {$name eq ""} {
      lappend missing "$path\[$i\]"
    }
    lappend names $name
  }
  lappend checks [list $stage $path $width $value $names]
}

# ENTRIES
# The interface's entry format: valid 0, level 2:1, VA[47:21] 29:3 with the
# bits below the level's granule stored as zero, ASID 45:30, VMID 61:46,
# shared 62, pointer 98:63, attr 103:99, reserved 126:104, and even parity
# over the whole entry in 127.
proc ones {value} {
  set count 0
  while {$value > 0} {
    incr count [expr {$value & 1}]
    set value [expr {$value >> 1}]
  }
  return $count
}

proc entry {valid level va asid vmid shared ptr attr parity} {
  set e [expr {$valid | ($level << 1) | ($va << 3) | ($asid << 30) | ($vmid << 46) | ($shared << 62) | ($ptr << 63) | ($attr << 99)}]
  set even [expr {[ones $e] % 2}]
  return [expr {$e | (($parity eq "good" ? $even : 1 - $even) << 127)}]
}

# The specification's hit rule: valid, level equal, VA tag equal above the
# level's granule, VMID equal, shared or ASID equal, parity good. Way 0 wins
# when both hit. A way that matches with bad parity is a parity error.
proc lookup {way0 way1 level va asid vmid} {
  set hit {}
  set error 0
  foreach way [list $way0 $way1] {
    set tag [expr {($way >> 3) & 0x7ffffff}]
    set granule [expr {$level == 1 ? 9 : 0}]
    set match [expr {($way & 1) && (($way >> 1) & 3) == $level && ($tag >> $granule) == ($va >> $granule)
                     && (($way >> 46) & 0xffff) == $vmid && ((($way >> 62) & 1) || (($way >> 30) & 0xffff) == $asid)}]
    set good [expr {[ones $way] % 2 == 0}]
    if {$match && $good && $hit eq ""} {
      set hit $way
    }
    if {$match && !$good} {
      set error 1
    }
  }
  if {$hit eq ""} {
    return [list 0 0 0 0 $error]
  }
  return [list 1 [expr {($hit >> 63) & 0xfffffffff}] [expr {($hit >> 99) & 0x1f}] [expr {($hit >> 62) & 1}] $error]
}

# CASES
# One bank of each pair, each looked up from its own port. The fill unit of
# the bank holds a row write at the first capture edge: the new entry in its
# image and the way that it keeps in its keep register. At the read capture
# the port's head register holds the lookup, which the scheduler grants, the
# macro reads at the first edge and the bank's result register takes at the
# second. A third edge carries the result into the port's merge register and
# the parity error into the hint store's pulse register.
set cases [list \
  [list 0 0 13 0 2 0x5a53c3 0xa5c3 0x3c5a \
     [entry 1 2 0x5a53c3 0xa5c3 0x3c5a 0 0x987654321 0x16 good] \
     [entry 1 2 0x5a53c3 0x0001 0x3c5a 0 0x123456789 0x09 good] \
     "way 0 hits"] \
  [list 3 1 42 1 1 0x36c2a5f 0x1234 0xfedc \
     [entry 1 1 [expr {0x36c2a5f >> 9 << 9}] 0x1234 0xfedd 0 0x0f0f0f0f0 0x03 good] \
     [entry 1 1 [expr {0x36c2a5f >> 9 << 9}] 0x0000 0xfedc 1 0xaaaa55555 0x1f good] \
     "shared level-1 entry in way 1 hits, VA below the granule ignored"] \
  [list 4 2 63 0 2 0x0f0f0f0 0x7777 0x0101 \
     [entry 1 2 0x0f0f0f0 0x7777 0x0101 0 0x111122223 0x11 bad] \
     [entry 0 2 0x0f0f0f0 0x7777 0x0101 0 0x444455556 0x04 good] \
     "bad parity in way 0, invalid way 1: miss and parity error"] \
  [list 7 3 0 0 2 0x4000001 0xffff 0x8000 \
     [entry 1 2 0x4000000 0xffff 0x8000 0 0xfffffffff 0x1f good] \
     [entry 1 1 0x4000000 0xffff 0x8000 0 0x000000001 0x00 good] \
     "lowest tag bit and level differ: miss"] \
]

# BASE STATE
# After the resets and the init: the resets released, the init done, every
# arbiter at its reset pointer, and nothing in flight.
expect base core_rst 1 0
expect base u_core_reset.stage1_n 1 1
expect base u_core_reset.stage2_n 1 1
expect base u_inval.init_done 1 1
expect base u_inval.sweep_active 1 0
expect base u_mbist.bist_mode 1 0
for {set b 0} {$b < 8} {incr b} {
  expect base "u_sched.gen_bank\[$b\].last" 2 3
  foreach register {fill_read fill_merge fill_write tag_valid result_valid reserved} {
    expect base u_bank$b.$register 1 0
  }
}
for {set p 0} {$p < 4} {incr p} {
  expect base u_port$p.a_valid 1 0
  expect base u_port$p.a_request 8 0
}

# Nothing else may use the banks at either capture
foreach state {1 2} {
  foreach register {sweep_read sweep_write sweep_init sweep_active inval_pulse} {
    load $state u_inval.$register 1 0
  }
  load $state u_mbist.bist_mode 1 0
  load $state core_rst 1 0
  load $state u_core_reset.stage1_n 1 1
  load $state u_core_reset.stage2_n 1 1
}

set tested {}
foreach case $cases {
  lassign $case bank port row to_way1 level va asid vmid new kept what
  lappend tested $bank
  puts "bank $bank, port $port, row $row: $what"

  # write state
  for {set p 0} {$p < 4} {incr p} {
    load 1 u_port$p.a_valid 1 0
    load 1 u_port$p.a_request 8 0
  }
  load 1 u_bank$bank.reserved 1 0
  load 1 u_bank$bank.fill_write 1 1
  load 1 u_bank$bank.fill_read 1 0
  load 1 u_bank$bank.fill_merge 1 0
  load 1 u_bank$bank.fill_row_q 6 $row
  load 1 u_bank$bank.fill_low 104 [expr {$new & ((1 << 104) - 1)}]
  load 1 u_bank$bank.fill_parity 1 [expr {$new >> 127}]
  load 1 u_bank$bank.fill_to_way1 1 $to_way1
  load 1 u_bank$bank.fill_keep 128 $kept
  expect write u_bank$bank.fill_write 1 0
  expect write u_bank$bank.fill_merge 1 0

  # read state
  load 2 u_bank$bank.fill_write 1 0
  load 2 u_bank$bank.fill_read 1 0
  load 2 u_bank$bank.fill_merge 1 0
  load 2 u_port$port.a_valid 1 1
  load 2 u_port$port.a_needs_bank 1 1
  load 2 u_port$port.a_hash 6 $row 3
  load 2 u_port$port.a_request 8 [expr {1 << $bank}]
  load 2 u_bank$bank.reserved 1 0
  load 2 u_port$port.a_level 2 $level
  load 2 u_port$port.a_va 27 $va 21
  load 2 u_port$port.a_asid 16 $asid
  load 2 u_port$port.a_vmid 16 $vmid

  set way0 [expr {$to_way1 ? $kept : $new}]
  set way1 [expr {$to_way1 ? $new : $kept}]
  lassign [lookup $way0 $way1 $level $va $asid $vmid] hit ptr attr shared error
  puts [format "  expected: hit %d, pointer %09x, attr %02x, shared %d, parity error %d" $hit $ptr $attr $shared $error]
  expect read u_bank$bank.result_valid 1 1
  expect read u_bank$bank.result_port 2 $port
  expect read u_bank$bank.result_hit 1 $hit
  expect read u_bank$bank.parity_error 1 $error
  expect response u_port$port.c4_bank_hit 1 $hit
  if {$hit} {
    expect read u_bank$bank.result_ptr 36 $ptr 12
    expect read u_bank$bank.result_attr 5 $attr
    expect read u_bank$bank.result_shared 1 $shared
    expect response u_port$port.c4_bank_ptr 36 $ptr 12
    expect response u_port$port.c4_bank_attr 5 $attr
    expect response u_port$port.c4_bank_shared 1 $shared
  }
  set pulse($bank) $error
}
set pulses 0
for {set b 7} {$b >= 0} {incr b -1} {
  if {$b ni $tested} {
    expect read u_bank$b.result_valid 1 0
    set pulse($b) 0
  }
  set pulses [expr {($pulses << 1) | $pulse($b)}]
}
expect response u_hint.parity_pulses 8 $pulses

verdict [expr {[llength $missing] == 0}] "every register bit found among the chain's flops ([llength $missing] not: [lrange $missing 0 3])"
if {$failures} {
  finish
}

# PLAN
set file [open $work/plan.hex w]
for {set k 0} {$k < $chain_count} {incr k} {
  for {set j 1} {$j <= $max_length} {incr j} {
    set word 0
    if {$j <= $length($k)} {
      set word $flop_inversion($k,$j)
      foreach state {1 2} shift {1 3} {
        if {[info exists plan($state,$k,$j)]} {
          set word [expr {$word | (1 << $shift) | ($plan($state,$k,$j) << ($shift + 1))}]
        }
      }
    }
    puts $file [format %02x $word]
  }
}
close $file
set file [open $work/chains.hex w]
for {set k 0} {$k < $chain_count} {incr k} {
  puts $file [format %04x [expr {($out_inversion($k) << 15) | $length($k)}]]
}
close $file

# SIMULATION
source flow/cell_models.tcl
set models $work/cells.v
set count [write_cell_models $stdcell_dir $flavours $models]
verdict [expr {$count >= 150}] "kit cell models from $stdcell_dir written to $models ($count modules a flavour)"
set sources [concat [list tb/pwc_scan_capture_tb.v $netlist $models tb/ICGx1_ASAP7_75t_R.v] [lsort [glob tb/fakeram7_*.v]]]
if {[catch {exec iverilog -g2005 -o $work/scan_capture.vvp -s pwc_scan_capture_tb {*}$sources > $work/compile.log 2>@1}]} {
  verdict 0 "netlist compiles with the cell models (see $work/compile.log)"
  finish
}
verdict 1 "netlist compiles with the cell models"
file delete $work/states.txt
set status [catch {exec vvp -n $work/scan_capture.vvp +work=$work > $work/scan_capture.log 2>@1}]
set file [open $work/scan_capture.log]
set output [read $file]
close $file
puts -nonewline $output
set bench_passed 0
set bench_done 0
set unparsed {}
foreach line [split [string trimright $output \n] \n] {
  if {[regexp {^PASS } $line]} {
    incr bench_passed
  } elseif {[regexp {^DONE \d+ shift cycles a load$} $line]} {
    set bench_done 1
  } elseif {![regexp {^\S+: \$finish called at .*$} $line]} {
    lappend unparsed $line
  }
}
verdict [expr {$status == 0 && $bench_passed == 1 && $bench_done && [llength $unparsed] == 0}] \
  "simulation ran to its end ($work/scan_capture.log, [llength $unparsed] lines not understood)"
if {$failures} {
  finish
}

# RESULTS
# The unloaded states, a flop a line, against the expected registers
set stages {base write read response}
foreach stage $stages {
  set unknown($stage) 0
}
set file [open $work/states.txt]
while {[gets $file line] >= 0} {
  lassign $line number k j bit
  set stage [lindex $stages $number]
  set unloaded($stage,$k,$j) $bit
  if {$bit ni {0 1}} {
    incr unknown($stage)
  }
}
close $file
proc by_stage {a b} {
  global stages
  return [expr {[lsearch $stages [lindex $a 0]] - [lsearch $stages [lindex $b 0]]}]
}
puts "unknown flops in the unloaded states: base $unknown(base), write $unknown(write), read $unknown(read), response $unknown(response)"
foreach check [lsort -command by_stage $checks] {
  lassign $check stage path width value names
  set got 0
  set known 1
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    set bit $unloaded($stage,$flop([lindex $names $i]))
    if {$bit ni {0 1}} {
      set known 0
      set bit 0
    }
    set got [expr {($got << 1) | $bit}]
  }
  verdict [expr {$known && $got == $value}] [format "%-8s %-28s %s (expected %s)" $stage $path \
    [expr {$known ? [format %x $got] : "unknown"}] [format %x $value]]
}
finish
