include = "signoff/pwc.limits.toml"
design = "design.json"

[files]
synth = "build/pwc/synth.v"
odb = "build/pwc/final.odb"
gds = "build/pwc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwc_func.sdc", "constraints/pwc_ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pwc_mbist.sdc", "constraints/pwc_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_shift.sdc", "constraints/pwc_ports.sdc"]

# maintenance outputs, budgeted as the walker ports
[[timing.port]]
name = ["mnt_ready", "mnt_done"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.53]

# TAP pins at 50 MHz; tdo launches on the falling edge
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 4.0]

# scan pins at the tester's 100 MHz
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.53]

# functional ports keep their budgets in shift
[[timing.port]]
name = ["wlk*", "fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["mnt_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["ahb_h*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[power]
mode = "func"
workload = "test=workload"

# scan flops, chains and lockup latches come in at floorplan and placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains with lockup latches after global placement, and functional mode holds both test inputs low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes between core_clk and ahb_clk, each open while the clock of the domain it leaves is low"
