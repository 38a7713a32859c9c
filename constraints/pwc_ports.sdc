# WALKER PORTS
set core [at_mean_arrival core_clk]
set walker_inputs [get_ports {wlk*_req_valid wlk*_req_va[*] wlk*_req_level* wlk*_req_asid* wlk*_req_vmid* wlk*_req_walk*}]
set walker_outputs [get_ports {wlk*_req_ready wlk*_rsp_* wlk*_replay*}]
set_input_delay {*}$core -max 530 $walker_inputs
set_input_delay {*}$core -min 0 $walker_inputs
set_output_delay {*}$core -max 530 $walker_outputs
set_output_delay {*}$core -min 0 $walker_outputs

# FILL PORT
set fill_inputs [get_ports {fill_valid fill_data* fill_walker* fill_walk[*]}]
set_input_delay {*}$core -max 530 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 530 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# MAINTENANCE PORT
set mnt_inputs [get_ports {mnt_valid mnt_op* mnt_vmid* mnt_asid* mnt_va*}]
set_input_delay {*}$core -max 650 $mnt_inputs
set_input_delay {*}$core -min 0 $mnt_inputs
set_output_delay {*}$core -max 530 [get_ports {mnt_ready mnt_done}]
set_output_delay {*}$core -min 0 [get_ports {mnt_ready mnt_done}]

# AHB-LITE PORT
set ahb [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# RESETS
# Each reset is an asynchronous input into its own domain's two-flop
# synchronizer (trst_n also into the TAP's asynchronous resets). It is given
# its domain's clock only so that the synchronizer's first stage counts as
# constrained. The bound that matters is the maximum delay below.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ahb_clk [get_ports ahb_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
# asynchronous inputs, bounded to one core period
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n ahb_rst_n trst_n}]
# a reset edge bears no relation to any clock edge, so hold is not checked
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n trst_n}]
