source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_verilog $build/base/synth.v
link_design $design_top

# OUTLINE
# The core holds the synthesized cells, grown by what scan, the clock tree and
# repair will add, plus the macros, at the target utilization and aspect ratio.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Eight bank macros in one row flush with the north core edge, in four pairs.
# The left macro of each pair is mirrored so that both pin edges face the
# pair's channel, where the bank logic sits. The hint macro takes the west end
# with its pins facing east. A macro's bottom edge is kept on the M4 pitch so
# that its M4 pins stay on track.
set banks {}
set hints {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $bank_macro} {
    lappend banks [$inst getName]
  } elseif {$name eq $hint_macro} {
    lappend hints [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $hints] != 1} {
  error "expected 8 $bank_macro and 1 $hint_macro, found [llength $banks] and [llength $hints]"
}

set core_west $core_margin
set core_north [expr {$core_margin + $core_height}]
set m4_pitch 0.048
set bank_master [[ord::get_db] findMaster $bank_macro]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set hint_master [[ord::get_db] findMaster $hint_macro]
set hint_width [expr {[$hint_master getWidth] / double($dbu)}]
set hint_height [expr {[$hint_master getHeight] / double($dbu)}]

set pair_width [expr {2 * $bank_width + $pair_channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set row_west [expr {floor(($core_west + ($core_width - $row_width) / 2) / $site_width) * $site_width}]
set hint_channel [expr {$row_west - $core_west - $hint_width}]
if {$hint_channel < $hint_channel_min} {
  error [format "the bank row needs %.1f um more core width" [expr {$hint_channel_min - $hint_channel}]]
}
set bank_y [expr {floor(($core_north - $bank_height) / $m4_pitch) * $m4_pitch}]
set hint_y [expr {floor(($core_north - $hint_height) / $m4_pitch) * $m4_pitch}]

for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {$row_west + $pair * ($pair_width + $pair_gap)}]
  set east [expr {$west + $bank_width + $pair_channel}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $west $bank_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east $bank_y] -orientation R0
}
place_macro -macro_name [lindex $hints 0] -location [list $core_west $hint_y] -orientation MY

# MACRO CHECKS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box yMin] % round($m4_pitch * $dbu) != 0} {
    error "macro $name has its M4 pins off track"
  }
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# ROWS AND TAPS
# Rows stop a halo short of every macro. The short row pieces left between
# two pairs are removed, so nothing is placed there.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL$cell_suffix \
  -endcap_master TAPCELL$cell_suffix \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# PINS
source flow/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build/floorplan.odb
