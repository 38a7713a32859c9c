# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ahb_clk -period 2000 [get_ports ahb_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35.3 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# MBIST runs with the test pins low, as in functional operation
set_case_analysis 0 [get_ports test_mode]
# MBIST runs with the test pins low, as in functional operation
set_case_analysis 0 [get_ports scan_en]

# The BIST multiplexer select is a register, not a pin, so both its inputs
# stay timed here and no case analysis is set on it.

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
# The chains only move data in shift mode. Here they carry the walker ports'
# figure, so the chain ends that stitching adds stay constrained.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 530 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 530 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CROSSINGS
# The AHB slave and the core meet through a four-phase request and acknowledge
# with held words, the TAP and the MBIST controller through synchronized levels
# with held results. Each crossing is bounded to one core period so that a held
# word settles before the synchronized control that qualifies it.

# AHB request and held address and data into the core
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# acknowledge and held read word back to the AHB slave
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# MBIST start and abort levels from the TAP into the core
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# MBIST done level and held status into the TAP
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks tck]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
