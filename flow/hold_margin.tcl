# Routing took up to 23 ps of hold from paths that the tree stage had
# repaired on estimated wires (scan_in[6] into its chain in func, the AHB
# read data between the clock trees in shift, run signoff1). Paths from the
# input ports and paths between clocks get that much more margin while hold
# is repaired, and the mode's own figures are put back after it.
proc port_inputs {} {
  return [list core_clk [get_ports {wlk*_req_valid wlk*_req_va[*] wlk*_req_level* wlk*_req_asid* wlk*_req_vmid*
                                     wlk*_req_walk* fill_valid fill_data* fill_walker* fill_walk[*] mnt_valid mnt_op*
                                     mnt_vmid* mnt_asid* mnt_va* scan_in*}] \
               ahb_clk [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] \
               tck [get_ports {tms tdi}]]
}

proc hold_margin_on {} {
  foreach {clock ports} [port_inputs] {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$::port_hold_extra}] $ports
  }
  foreach from {core_clk ahb_clk tck} {
    foreach to {core_clk ahb_clk tck} {
      if {$from ne $to} {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::port_hold_extra}] \
          -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

proc hold_margin_off {} {
  foreach {clock ports} [port_inputs] {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
  }
  foreach from {core_clk ahb_clk tck} {
    foreach to {core_clk ahb_clk tck} {
      if {$from ne $to} {
        set_clock_uncertainty -hold $::hold_uncertainty -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}
