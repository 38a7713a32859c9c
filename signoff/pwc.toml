include = ["signoff/pwc.limits.toml", "signoff/pwc.bumps.toml"]
design = "design.json"

[files]
synth = "build/pwc/synth.v"
odb = "build/pwc/final.odb"
gds = "build/pwc/final.gds"

# metal ECO m1 on release 1.0.2's routed layout
[frozen]
start = "build/pwc/eco3/eco.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.0.3 moves one gate input of the TAP's done_seen to done_sync on release 1.0.2's layout, and no cell is added, moved or resized"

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

# hand-off views, written by make handoff and committed by make views
[[rebuilt]]
committed = "views/pwc.lef"
built = "build/pwc/handoff/pwc.lef"

[[rebuilt]]
committed = "views/pwc_*.lib"
built = "build/pwc/handoff/pwc_*.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

# the window of one draw, the one nearest the workload's average
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_power_from_ns"
to_ns = "workload_power_to_ns"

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

[[allow]]
what = "unread_input"
names = ["fill_data[0]", "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]", "fill_data[110]", "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]", "ahb_htrans[0]"]
reason = "the fill's valid bit, reserved bits and parity bit are ignored in a fill, and a SEQ transfer is taken as NONSEQ, as the interface specification states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.acknowledge_reg", "u_ahb.request_reg", "u_mbist.bist_hold_reg", "u_mbist.done_reg", "u_tap.mbist_abort_reg", "u_tap.mbist_run_reg"]
reason = "request and acknowledge of the AHB handshake, MBIST run, abort, hold and done levels, each held until the other side answers; the TAP decides whether a start counts, so the controller needs no two of these bits in one cycle, and it reads abort only from the fourth cycle of a run (proofs mbist_start, mbist_wait, tap_start)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_n_reg"]
reason = "core reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_rst_n"]
to = ["u_ahb_reset.stage1_n_reg"]
reason = "AHB reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.core_reset_flag_reg"]
reason = "the core's reset state, a level that the AHB side synchronizes to answer requests with an error"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_reg", "u_mbist.fail[*]_reg", "u_mbist.cycles[*]_reg"]
reason = "BIST results, held from done until the next start and taken by the TAP on the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write_reg", "u_ahb.held_addr[*]_reg", "u_ahb.held_wdata[*]_reg"]
reason = "the AHB request words, held while the request level is high and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_rdata[*]_reg"]
reason = "the read word, held until the request falls and taken by the AHB side on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's asynchronous reset, as IEEE 1149.1 defines it; after trst_n every TAP register but the state keeps its reset value until the TAP leaves Test-Logic-Reset (proof tap_reset), and the state leaves it only on a tck edge with tms low, which the tester holds high across the release, so the release needs no synchronizer"
