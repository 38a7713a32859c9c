# SCAN FLOPS
# The TAP keeps its flops, so that a scan load does not lose the test setup,
# and so does any flop with an asynchronous set or reset, since no ASAP7 scan
# flop has one.
set scan_block [ord::get_db_block]
set scan_clocks {core_clk ahb_clk}

# Follows a net back through buffers, inverters and clock gates to the
# register or port that drives it
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# CLOCK DOMAINS
# Registers go by name from here on, since the swap replaces their instances
set flops {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
    set domain([$inst getName]) [lindex [scan_source [$inst findITerm CLK]] 1]
  }
}

# SYNCHRONIZER FIRST STAGES
# A register whose D comes straight from another domain's register or from an
# input port is a synchronizer's first stage. In this block only the resets
# enter a register straight from a port. Its second stage is the register of
# the same domain that it alone feeds.
set sync_first {}
foreach name $flops {
  lassign [scan_source [[$scan_block findInst $name] findITerm D]] kind source
  if {$kind eq "inst"} {
    set source [$source getName]
  }
  set data_source($name) [list $kind $source]
  if {$kind eq "port" || ($kind eq "inst" && [info exists domain($source)] && $domain($source) ne $domain($name))} {
    lappend sync_first $name
  }
}
foreach name $flops {
  lassign $data_source($name) kind source
  if {$kind eq "inst" && [lsearch -exact $sync_first $source] >= 0 && $domain($source) eq $domain($name)} {
    set sync_second($source) $name
  }
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name, since registers are compared by name with the RTL. SE stays tied
# low and SI takes the D net until the chains are stitched. On scan_en, the
# unbuffered net's slew reached every path that scan_en gates (the macros'
# chip enables), and timing-driven placement missed by 4.6 ns.
set scan_tie [odb::dbInst_create $scan_block [[ord::get_db] findMaster TIELOx1$cell_suffix] scan_enable_tie]
set scan_enable_net [odb::dbNet_create $scan_block scan_enable_tied]
[$scan_tie findITerm L] connect $scan_enable_net

set scanned(core_clk) 0
set scanned(ahb_clk) 0
set kept_tap 0
set kept_async 0
set kept_other 0
foreach name $flops {
  set inst [$scan_block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match u_tap.* $name]} {
    incr kept_tap
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master -> variant]} {
    if {[regexp {^DFFASR} $master]} {
      incr kept_async
    } else {
      incr kept_other
    }
    continue
  }
  if {[lsearch -exact $scan_clocks $domain($name)] < 0} {
    incr kept_other
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH$variant]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFH$variant for $name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $scan_block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SI] connect $data_net
  [$flop findITerm SE] connect $scan_enable_net
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }

  # The stitching stage reads the domain and the synchronizer stages from these
  odb::dbStringProperty_create $flop scan_domain $domain($name)
  if {[lsearch -exact $sync_first $name] >= 0} {
    set next [expr {[info exists sync_second($name)] ? $sync_second($name) : ""}]
    odb::dbStringProperty_create $flop scan_sync_next $next
  }
  incr scanned($domain($name))
}

puts [format "Scan flops: %d core_clk, %d ahb_clk; kept %d in the TAP, %d with asynchronous set or reset, %d others" \
  $scanned(core_clk) $scanned(ahb_clk) $kept_tap $kept_async $kept_other]
foreach name $sync_first {
  puts "Synchronizer first stage: $name ($domain($name), second stage [expr {[info exists sync_second($name)] ? $sync_second($name) : "none"}])"
}
