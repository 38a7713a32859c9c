# CLOCKS
# The tester drives all three clock pins from one 100 MHz clock in phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Held high by the tester for the whole shift
set_case_analysis 1 [get_ports test_mode]
# Held high by the tester for the whole shift
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl

# TAP
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 4000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# SCAN
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CROSSINGS
# None here. The clocks are one in shift, so the chains' steps between
# domains, through their lockup latches, are timed for setup and hold like any
# other path.
