yosys -import
source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)

# READ
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -lib $lib
}
foreach file $::env(RTL_FILES) {
  read_verilog -defer $file
}
hierarchy -check -top $design_top

# GENERIC SYNTHESIS
# Hierarchy stays until the cells are mapped, so the count by module can be
# reported and every cell keeps its instance path (u_upper, u_bank) after flatten.
# State machines keep their RTL encoding. Recoded to one-hot, the AHB slave's
# state, which has no reset value, could not be matched with the RTL's.
synth -top $design_top -noabc -nofsm
opt_clean -purge

# FLOP NAMES
# Each flop is named after the register bit it holds, which keeps the
# netlist comparable register by register with the RTL.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set liberty_args {}
foreach lib $cell_libs(SS) {
  lappend liberty_args -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2$cell_suffix"
puts $file "set_load 3.9"
close $file
abc {*}$liberty_args {*}$dont_use_args -D $synth_period -constr $constraints
opt_clean -purge

# Mapped cells get public names before flatten, so each keeps its instance
# path as a prefix (u_upper.cell_12) and can be found by it in placement.
yosys rename -enumerate -pattern cell_% t:*

# REPORTS BY MODULE
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_cells.txt stat {*}$liberty_args -top $design_top

# FLAT NETLIST
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1$cell_suffix H -locell TIELOx1$cell_suffix L
insbuf -buf BUFx2$cell_suffix A Y
check -assert -mapped
tee -o $build/reports/synth_area.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
