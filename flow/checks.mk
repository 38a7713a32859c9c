THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD_DIR ?= build/pwc
CHECKS_OPENROAD := openroad -no_init -no_splash -exit
CHECKS_BUMPS := signoff/pwc.bumps.toml
CHECKS_FINAL := $(BUILD_DIR)/final.odb
CHECKS_MODELS := flow/cell_models.tcl tb/ICGx1_ASAP7_75t_R.v $(wildcard tb/fakeram7_*.v)
CHECKS_NETLIST ?= $(BUILD_DIR)/final.v

.PHONY: bumps ir_bist xcheck bist_defects scan_capture

# BUMPS
# Rewrites the bump points of sign-off's drop analysis from the final
# database and reads them back
bumps: $(CHECKS_FINAL) flow/bumps.tcl
	DATABASE=$(CHECKS_FINAL) BUMPS=$(CHECKS_BUMPS) COMMAND="make bumps" $(CHECKS_OPENROAD) flow/bumps.tcl

# BIST-CASE DROP
# MBIST activity from a gate-level run of the final netlist, fed from the
# same bump points
ir_bist: $(CHECKS_FINAL) $(CHECKS_BUMPS) signoff/pwc.limits.toml flow/ir_bist.tcl tb/pwc_bist_activity_tb.v \
  $(CHECKS_MODELS) flow/settings.tcl flow/platform.tcl
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) DATABASE=$(CHECKS_FINAL) NETLIST=$(BUILD_DIR)/final.v \
	  SPEF=$(BUILD_DIR)/final.spef BUMPS=$(CHECKS_BUMPS) LIMITS=signoff/pwc.limits.toml \
	  $(CHECKS_OPENROAD) flow/ir_bist.tcl

# UNKNOWN OUTPUTS
# Four-state simulation of the final netlist after reset
xcheck: $(CHECKS_FINAL) flow/xcheck.tcl tb/pwc_xcheck_tb.v $(CHECKS_MODELS)
	BUILD_DIR=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/final.v tclsh flow/xcheck.tcl

# BIST DEFECTS
# MBIST through the TAP on the final netlist, one case a simulation, with the
# macro models' defect in one macro. Each case is kind:macro:expected:runs,
# and every run must read the status word of exactly the expected fail bit.
BIST_DEFECT_CASES ?= stuck:0:0:1 address:1:1:1 coupling:2:2:1 stuck:3:3:1 address:4:4:1 coupling:5:5:1 \
  stuck:6:6:1 address:7:7:1 coupling:u_hint:8:1

bist_defects: $(CHECKS_NETLIST) flow/bist_defects.tcl tb/pwc_bist_defect_tb.v $(CHECKS_MODELS)
	BUILD_DIR=$(BUILD_DIR) NETLIST=$(CHECKS_NETLIST) THREADS=$(THREADS) CASES="$(BIST_DEFECT_CASES)" \
	  tclsh flow/bist_defects.tcl

# SCAN CAPTURE
# A bank row written at one capture and read at the next through the compare,
# parity and result logic of one bank in each pair, on the final netlist,
# with states loaded and unloaded through the chains
CHECKS_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.tsv

scan_capture: $(CHECKS_NETLIST) $(CHECKS_CHAINS) flow/scan_capture.tcl tb/pwc_scan_capture_tb.v $(CHECKS_MODELS)
	BUILD_DIR=$(BUILD_DIR) NETLIST=$(CHECKS_NETLIST) CHAINS=$(CHECKS_CHAINS) tclsh flow/scan_capture.tcl
