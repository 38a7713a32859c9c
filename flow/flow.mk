THREADS ?= 4
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

PWC_BUILD := build/pwc
PWC_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
PWC_SDC := $(wildcard constraints/*.sdc)
PWC_SETTINGS := flow/settings.tcl flow/platform.tcl
PWC_MODES := func mbist shift
PWC_TIMING_REPORTS := $(foreach mode,$(PWC_MODES),$(foreach corner,SS FF,$(PWC_BUILD)/reports/timing_$(mode)_$(corner).txt))
PWC_CONSTRAINT_REPORTS := $(foreach mode,$(PWC_MODES),$(PWC_BUILD)/reports/constraints_$(mode).txt)

OPENROAD := openroad -no_init -no_splash -exit
PWC_ENV := BUILD_DIR=$(PWC_BUILD) THREADS=$(THREADS)

.PHONY: synth constraints floorplan power_grid global_place place reports check_floorplan

synth: $(PWC_BUILD)/synth.v
constraints: $(PWC_CONSTRAINT_REPORTS)
floorplan: $(PWC_BUILD)/floorplan.odb
power_grid: $(PWC_BUILD)/grid.odb
global_place: $(PWC_BUILD)/global_place.odb
place: $(PWC_BUILD)/placed.odb
reports: $(PWC_BUILD)/reports/timing.txt $(PWC_BUILD)/reports/layout.png

# SYNTHESIS
$(PWC_BUILD)/synth.v: $(DESIGN_JSON) $(PWC_RTL) flow/synth.tcl $(PWC_SETTINGS)
	mkdir -p $(PWC_BUILD)/reports $(PWC_BUILD)/logs
	$(PWC_ENV) RTL_FILES="$(PWC_RTL)" yosys -c flow/synth.tcl > $(PWC_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/synth.log; exit 1)

# CONSTRAINTS
$(PWC_BUILD)/reports/constraints_%.txt: $(PWC_BUILD)/synth.v $(PWC_SDC) flow/constraints.tcl $(PWC_SETTINGS)
	$(PWC_ENV) MODE=$* $(OPENROAD) flow/constraints.tcl > $(PWC_BUILD)/logs/constraints_$*.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/constraints_$*.log; exit 1)

# FLOORPLAN
$(PWC_BUILD)/floorplan.odb: $(PWC_BUILD)/synth.v $(PWC_CONSTRAINT_REPORTS) flow/floorplan.tcl flow/pins.tcl $(PWC_SETTINGS)
	$(PWC_ENV) $(OPENROAD) flow/floorplan.tcl > $(PWC_BUILD)/logs/floorplan.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/floorplan.log; exit 1)

# POWER GRID
$(PWC_BUILD)/grid.odb: $(PWC_BUILD)/floorplan.odb flow/power_grid.tcl $(PWC_SETTINGS)
	$(PWC_ENV) $(OPENROAD) flow/power_grid.tcl > $(PWC_BUILD)/logs/power_grid.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/power_grid.log; exit 1)

# PLACEMENT
$(PWC_BUILD)/global_place.odb: $(PWC_BUILD)/grid.odb flow/global_place.tcl flow/pins.tcl $(PWC_SETTINGS)
	$(PWC_ENV) $(OPENROAD) flow/global_place.tcl > $(PWC_BUILD)/logs/global_place.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/global_place.log; exit 1)

$(PWC_BUILD)/placed.odb: $(PWC_BUILD)/global_place.odb flow/place.tcl $(PWC_SETTINGS)
	$(PWC_ENV) $(OPENROAD) flow/place.tcl > $(PWC_BUILD)/logs/place.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/place.log; exit 1)

# REPORTS
# One session for each mode and corner; the summary takes each report's first line
$(PWC_BUILD)/reports/timing.txt: $(PWC_TIMING_REPORTS)
	head -qn 1 $^ > $@

$(PWC_BUILD)/reports/timing_%.txt: $(PWC_BUILD)/placed.odb flow/report.tcl $(PWC_SDC) $(PWC_SETTINGS)
	$(PWC_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl \
	  > $(PWC_BUILD)/logs/report_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/report_$*.log; exit 1)

$(PWC_BUILD)/reports/layout.png: $(PWC_BUILD)/placed.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(PWC_BUILD)/placed.def $@ > $(PWC_BUILD)/logs/layout_image.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/layout_image.log; exit 1)

check_floorplan: $(PWC_BUILD)/placed.odb
	$(PWC_ENV) DATABASE=$(PWC_BUILD)/placed.odb $(OPENROAD) flow/check_floorplan.tcl
