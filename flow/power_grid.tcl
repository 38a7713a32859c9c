source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and the kit's M5 and M6 straps feed the cells. Wide M7
# straps carry the M8 and M9 mesh down to them, and M9 forms the block's
# supply pins, under the bumps. VDD and VSS straps alternate at half the pitch
# on every layer from M7 up. M7 has the M8 pitch, so that both rails cross
# the narrow hint macro. At twice that pitch its VDD came along M6 from the
# next M7 strap, and its drop was the block's worst.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset [expr {$top_pitch / 4}]

# Vias from M6 up get a cut pitch of their own, since pdngen's default
# arrays there break the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 stripes across their whole width. M5 straps
# over each macro join them and reach the core grid's M6.
# The grid's halo sits 0.2 um inside the rows' halo. At the full halo the core
# M5 straps stop 15 nm above the last row's VSS rail and pdngen drops its vias.
set grid_halo [expr {$macro_halo - 0.2}]
define_pdn_grid -name macros -macro -cells $design_macros -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# SUPPLY CHECKS
# Every supply pin must sit on its net, and each net's grid must reach every
# cell and macro from its pins.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/grid.odb
