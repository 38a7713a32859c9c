# PIN REGIONS
# Walker w takes the w-th quarter of the south edge, the fill port the middle
# of it, the maintenance port the middle of the north edge, and everything
# else the west edge below the hint macro.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_width / 2}]
set quarter [expr {$die_width / 4}]
set fill_west [expr {$middle - $fill_pin_span / 2}]
set fill_east [expr {$middle + $fill_pin_span / 2}]

set walker_span(0) [list 0 $quarter]
set walker_span(1) [list $quarter $fill_west]
set walker_span(2) [list $fill_east [expr {3 * $quarter}]]
set walker_span(3) [list [expr {3 * $quarter}] $die_width]
foreach walker {0 1 2 3} {
  lassign $walker_span($walker) west east
  set_io_pin_constraint -pin_names [get_ports wlk${walker}_*] -region bottom:$west-$east
}
set_io_pin_constraint -pin_names [get_ports fill_*] -region bottom:$fill_west-$fill_east

set mnt_west [expr {$middle - $mnt_pin_span / 2}]
set mnt_east [expr {$middle + $mnt_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports mnt_*] -region top:$mnt_west-$mnt_east

# West pins stay clear of the hint macro in the north-west corner
set macro_row_bottom $die_height
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_row_bottom [expr {min($macro_row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set west_top [expr {$macro_row_bottom - $macro_halo}]
set west_pins [get_ports {ahb_h* tck tms tdi tdo trst_n scan_in* scan_out* scan_en test_mode core_clk ahb_clk core_rst_n ahb_rst_n}]
set_io_pin_constraint -pin_names $west_pins -region left:0-$west_top

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
