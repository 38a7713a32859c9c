THREADS ?= 4
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

BUILD_DIR ?= build/pwc
PWC_BUILD := $(BUILD_DIR)
PWC_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
PWC_SDC := $(wildcard constraints/*.sdc)
PWC_SETTINGS := flow/settings.tcl flow/platform.tcl
PWC_MODES := func mbist shift
PWC_TIMING_REPORTS := $(foreach mode,$(PWC_MODES),$(foreach corner,SS FF,$(PWC_BUILD)/reports/timing_$(mode)_$(corner).txt))
PWC_CONSTRAINT_REPORTS := $(foreach mode,$(PWC_MODES),$(PWC_BUILD)/reports/constraints_$(mode).txt)

OPENROAD := openroad -no_init -no_splash -exit
PWC_ENV := BUILD_DIR=$(PWC_BUILD) THREADS=$(THREADS)

# CONTENT STAMPS
# A stage depends on a stamp of its own sources, which is rewritten only when
# their content changes, so that a build folder kept from an earlier checkout
# is not rebuilt for new file dates alone.
PWC_STAMPS := $(PWC_BUILD)/stamps
pwc_stamp = $(PWC_STAMPS)/$(1).sha256

.PHONY: pwc_force
pwc_force:

$(PWC_STAMPS)/%.sha256: pwc_force
	@mkdir -p $(@D)
	@sha256sum $(PWC_SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

PWC_SOURCES_synth = $(DESIGN_JSON) $(PWC_RTL) flow/synth.tcl $(PWC_SETTINGS)
PWC_SOURCES_constraints = $(PWC_SDC) flow/constraints.tcl $(PWC_SETTINGS)
PWC_SOURCES_floorplan = flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(PWC_SETTINGS)
PWC_SOURCES_grid = flow/power_grid.tcl $(PWC_SETTINGS)
PWC_SOURCES_global_place = flow/global_place.tcl flow/pins.tcl flow/scan_stitch.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_place = flow/place.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_report = flow/report.tcl flow/shift_case.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_clock_report = flow/clock_report.tcl flow/shift_case.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_layout_image = flow/layout_image.py
PWC_SOURCES_cts = flow/cts.tcl flow/hold.tcl flow/hold_margin.tcl flow/shift_case.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_global_route = flow/global_route.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_route = flow/route.tcl $(PWC_SETTINGS)
PWC_SOURCES_extract = flow/extract.tcl $(PWC_SETTINGS)
PWC_SOURCES_eco = flow/eco.tcl flow/shift_case.tcl $(PWC_SDC) $(PWC_SETTINGS)
PWC_SOURCES_eco_route = flow/eco_route.tcl $(PWC_SETTINGS)
PWC_SOURCES_finish = flow/finish.tcl $(PWC_SDC) $(PWC_SETTINGS)

.PHONY: synth constraints floorplan power_grid global_place place reports check_floorplan check_scan

synth: $(PWC_BUILD)/synth.v
constraints: $(PWC_CONSTRAINT_REPORTS)
floorplan: $(PWC_BUILD)/floorplan.odb
power_grid: $(PWC_BUILD)/grid.odb
global_place: $(PWC_BUILD)/global_place.odb
place: $(PWC_BUILD)/placed.odb
reports: $(PWC_BUILD)/reports/timing.txt $(PWC_BUILD)/reports/layout.png

# SYNTHESIS
$(PWC_BUILD)/synth.v: $(call pwc_stamp,synth)
	mkdir -p $(PWC_BUILD)/reports $(PWC_BUILD)/logs
	$(PWC_ENV) RTL_FILES="$(PWC_RTL)" yosys -c flow/synth.tcl > $(PWC_BUILD)/logs/synth.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/synth.log; exit 1)

# BASE NETLIST
# Release 1.0.3 is release 1.0.2's layout with one change of wires in the TAP
# (metal ECO m1 below). The layout starts from release 1.0.2's netlist, the
# synthesis of the RTL with its TAP as it was there, which the patch restores
# on a copy. synth.v, with which sign-off compares the final netlist, is the
# synthesis of the RTL itself.
PWC_BASE := $(PWC_BUILD)/base
PWC_BASE_RTL = $(patsubst rtl/pwc_tap.v,$(PWC_BASE)/rtl/pwc_tap.v,$(PWC_RTL))

$(PWC_BASE)/rtl/pwc_tap.v: rtl/pwc_tap.v flow/eco/m1_base.patch
	mkdir -p $(@D)
	patch -s -o - rtl/pwc_tap.v flow/eco/m1_base.patch > $@.new
	mv $@.new $@

$(PWC_BASE)/synth.v: $(PWC_BASE)/rtl/pwc_tap.v $(call pwc_stamp,synth)
	mkdir -p $(PWC_BASE)/reports $(PWC_BASE)/logs $(PWC_BUILD)/reports $(PWC_BUILD)/logs
	BUILD_DIR=$(PWC_BASE) THREADS=$(THREADS) RTL_FILES="$(PWC_BASE_RTL)" yosys -c flow/synth.tcl \
	  > $(PWC_BASE)/logs/synth.log 2>&1 || (tail -20 $(PWC_BASE)/logs/synth.log; exit 1)

# CONSTRAINTS
$(PWC_BUILD)/reports/constraints_%.txt: $(PWC_BASE)/synth.v $(call pwc_stamp,constraints)
	$(PWC_ENV) MODE=$* $(OPENROAD) flow/constraints.tcl > $(PWC_BUILD)/logs/constraints_$*.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/constraints_$*.log; exit 1)

# FLOORPLAN
$(PWC_BUILD)/floorplan.odb: $(PWC_BASE)/synth.v $(PWC_CONSTRAINT_REPORTS) $(call pwc_stamp,floorplan)
	$(PWC_ENV) $(OPENROAD) flow/floorplan.tcl > $(PWC_BUILD)/logs/floorplan.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/floorplan.log; exit 1)

# POWER GRID
$(PWC_BUILD)/grid.odb: $(PWC_BUILD)/floorplan.odb $(call pwc_stamp,grid)
	$(PWC_ENV) $(OPENROAD) flow/power_grid.tcl > $(PWC_BUILD)/logs/power_grid.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/power_grid.log; exit 1)

# PLACEMENT
$(PWC_BUILD)/global_place.odb: $(PWC_BUILD)/grid.odb $(call pwc_stamp,global_place)
	$(PWC_ENV) $(OPENROAD) flow/global_place.tcl > $(PWC_BUILD)/logs/global_place.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/global_place.log; exit 1)

$(PWC_BUILD)/placed.odb: $(PWC_BUILD)/global_place.odb $(call pwc_stamp,place)
	$(PWC_ENV) $(OPENROAD) flow/place.tcl > $(PWC_BUILD)/logs/place.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/place.log; exit 1)

# REPORTS
# One session for each mode and corner; the summary takes each report's first line
$(PWC_BUILD)/reports/timing.txt: $(PWC_TIMING_REPORTS)
	head -qn 1 $^ > $@

$(PWC_BUILD)/reports/timing_%.txt: $(PWC_BUILD)/placed.odb $(call pwc_stamp,report)
	$(PWC_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl \
	  > $(PWC_BUILD)/logs/report_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/report_$*.log; exit 1)

$(PWC_BUILD)/reports/layout.png: $(PWC_BUILD)/placed.odb $(call pwc_stamp,layout_image)
	$(PYTHON_EXE) flow/layout_image.py $(PWC_BUILD)/placed.def $@ > $(PWC_BUILD)/logs/layout_image.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/layout_image.log; exit 1)

check_floorplan: $(PWC_BUILD)/placed.odb
	$(PWC_ENV) STAGE=place DATABASE=$(PWC_BUILD)/placed.odb $(OPENROAD) flow/check_floorplan.tcl

check_scan: $(PWC_BUILD)/placed.odb
	$(PWC_ENV) DATABASE=$(PWC_BUILD)/placed.odb $(OPENROAD) flow/check_scan.tcl

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database of the one before it. To run them on a
# copy of a placed database elsewhere, give BUILD_DIR and make's -o with that
# placed.odb, so that placement is not run again there.
PWC_CORNERS := SS FF
PWC_VIEW_CORNERS := SS TT FF
PWC_PLATFORM := $(FLOW_HOME)/platforms/asap7
PWC_STAGE_TIMING = $(foreach mode,$(PWC_MODES),$(foreach corner,$(PWC_CORNERS),$(PWC_BUILD)/reports/$(1)_timing_$(mode)_$(corner).txt))
PWC_STAGE_CLOCKS = $(foreach mode,$(PWC_MODES),$(foreach corner,$(PWC_VIEW_CORNERS),$(PWC_BUILD)/reports/$(1)_clocks_$(mode)_$(corner).txt))
PWC_HANDOFF := $(PWC_BUILD)/handoff
PWC_HANDOFF_MODELS := $(PWC_HANDOFF)/pwc.lef $(foreach corner,$(PWC_VIEW_CORNERS),$(PWC_HANDOFF)/pwc_$(corner).lib)
PWC_HANDOFF_SDC := $(foreach mode,$(PWC_MODES),$(PWC_HANDOFF)/pwc_$(mode).sdc)
PWC_HANDOFF_VIEWS := $(PWC_HANDOFF)/pwc.gds $(PWC_HANDOFF)/pwc.v $(PWC_HANDOFF)/pwc.spef $(PWC_HANDOFF_MODELS) \
  $(PWC_HANDOFF_SDC)
PWC_GDS := $(wildcard $(PWC_PLATFORM)/gds/asap7sc7p5t_28_[LR]_*.gds $(PWC_PLATFORM)/gds/asap7sc7p5t_28_SL_*.gds \
  $(PWC_PLATFORM)/gds/fakeram*.gds)
PWC_LEFS := $(PWC_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PWC_PLATFORM)/lef/asap7sc7p5t_28_[LR]_1x_*.lef \
  $(PWC_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_*.lef) $(PWC_PLATFORM)/lef/fakeram7_64x256.lef $(PWC_PLATFORM)/lef/fakeram7_256x32.lef

.PHONY: cts global_route route eco finish handoff views check_views

cts: $(PWC_BUILD)/cts.odb $(PWC_BUILD)/reports/cts_timing.txt $(call PWC_STAGE_CLOCKS,cts)
global_route: $(PWC_BUILD)/global_route.odb
route: $(PWC_BUILD)/route.odb
eco: $(PWC_BUILD)/eco.odb $(PWC_BUILD)/reports/eco_timing.txt
finish: $(PWC_BUILD)/final.gds $(PWC_BUILD)/reports/final_timing.txt $(call PWC_STAGE_CLOCKS,final)
handoff: $(PWC_HANDOFF_VIEWS)

# The tree and the functional repair, then the hold repair of shift mode
$(PWC_BUILD)/cts.odb: $(PWC_BUILD)/placed.odb $(call pwc_stamp,cts)
	$(PWC_ENV) $(OPENROAD) flow/cts.tcl > $(PWC_BUILD)/logs/cts.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/cts.log; exit 1)
	$(PWC_ENV) STAGE=cts MODE=shift $(OPENROAD) flow/hold.tcl > $(PWC_BUILD)/logs/cts_hold_shift.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/cts_hold_shift.log; exit 1)

$(PWC_BUILD)/global_route.odb: $(PWC_BUILD)/cts.odb $(call pwc_stamp,global_route)
	$(PWC_ENV) $(OPENROAD) flow/global_route.tcl > $(PWC_BUILD)/logs/global_route.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/global_route.log; exit 1)

$(PWC_BUILD)/route.odb: $(PWC_BUILD)/global_route.odb $(call pwc_stamp,route)
	$(PWC_ENV) $(OPENROAD) flow/route.tcl > $(PWC_BUILD)/logs/route.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/route.log; exit 1)

# ECO on the routed database: electrical and timing repair on extracted
# wires in func and then in shift, then one detailed route of the nets that
# the repair changed. Extraction rewrites the wires that it reads, so it runs
# in a session of its own before each repair session and after the route, and
# the ECO's reports read its SPEF at each corner. On a copy of a routed database,
# give make's -o with that route.odb.
PWC_ECO_SPEF := $(PWC_BUILD)/route.spef $(PWC_BUILD)/eco_func.spef $(PWC_BUILD)/eco.spef

$(PWC_ECO_SPEF): $(PWC_BUILD)/%.spef: $(PWC_BUILD)/%.odb $(call pwc_stamp,extract)
	$(PWC_ENV) DATABASE=$* $(OPENROAD) flow/extract.tcl > $(PWC_BUILD)/logs/extract_$*.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/extract_$*.log; exit 1)

$(PWC_BUILD)/eco_func.odb: $(PWC_BUILD)/route.odb $(PWC_BUILD)/route.spef $(call pwc_stamp,eco)
	$(PWC_ENV) MODE=func ECO_INPUT=route ECO_OUTPUT=eco_func $(OPENROAD) flow/eco.tcl > $(PWC_BUILD)/logs/eco_func.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/eco_func.log; exit 1)

$(PWC_BUILD)/eco_shift.odb: $(PWC_BUILD)/eco_func.odb $(PWC_BUILD)/eco_func.spef $(call pwc_stamp,eco)
	$(PWC_ENV) MODE=shift ECO_INPUT=eco_func ECO_OUTPUT=eco_shift $(OPENROAD) flow/eco.tcl > $(PWC_BUILD)/logs/eco_shift.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/eco_shift.log; exit 1)

# A route that stops on a pin without an access point records the pin and
# exits with status 3. The next session starts afresh with that net unrouted.
$(PWC_BUILD)/eco.odb: $(PWC_BUILD)/eco_shift.odb $(call pwc_stamp,eco_route)
	rm -f $(PWC_BUILD)/eco_route_pins.txt $(PWC_BUILD)/logs/eco_route_*.log
	for session in 0 1 2 3 4 5; do \
	  $(PWC_ENV) ECO_INPUT=eco_shift $(OPENROAD) flow/eco_route.tcl > $(PWC_BUILD)/logs/eco_route_$$session.log 2>&1; \
	  status=$$?; cp $(PWC_BUILD)/logs/eco_route_$$session.log $(PWC_BUILD)/logs/eco_route.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || (tail -20 $(PWC_BUILD)/logs/eco_route.log; exit 1)

# LATER ECO ROUNDS
# Each round times the nets that it changes on their pins alone. A buffer that
# it puts on a long net can so cost setup that only the routed result shows:
# in a102 a hold buffer of the first round on mnt_va[21] drove its 12 fF net
# and the walkers' folds missed by 84.2 ps at SS, with 71 ps of hold to spare,
# and a slew buffer of the second round drove 30 fF into an upper entry's clock
# gate (-1.6 ps). Each later round runs the same sessions on the last round's
# routed database and its own extraction, in a folder of its own where that
# database stands as route.odb, and routes what it changes. The changes shrink
# from round to round (236, 44 nets in a102).
define PWC_ECO_ROUND
$(1)/route.odb: $(2).odb
	mkdir -p $(1)/reports $(1)/logs
	cp $$< $$@

$(1)/route.spef: $(2).spef $(1)/route.odb
	cp $$< $$@

$(1)/eco_func.odb: $(1)/route.odb $(1)/route.spef $(call pwc_stamp,eco)
	$(PWC_ENV) BUILD_DIR=$(1) MODE=func ECO_INPUT=route ECO_OUTPUT=eco_func $(OPENROAD) flow/eco.tcl > $(1)/logs/eco_func.log 2>&1 \
	  || (tail -20 $(1)/logs/eco_func.log; exit 1)

$(1)/eco_func.spef $(1)/eco.spef: $(1)/%.spef: $(1)/%.odb $(call pwc_stamp,extract)
	$(PWC_ENV) BUILD_DIR=$(1) DATABASE=$$* $(OPENROAD) flow/extract.tcl > $(1)/logs/extract_$$*.log 2>&1 \
	  || (tail -20 $(1)/logs/extract_$$*.log; exit 1)

$(1)/eco_shift.odb: $(1)/eco_func.odb $(1)/eco_func.spef $(call pwc_stamp,eco)
	$(PWC_ENV) BUILD_DIR=$(1) MODE=shift ECO_INPUT=eco_func ECO_OUTPUT=eco_shift $(OPENROAD) flow/eco.tcl > $(1)/logs/eco_shift.log 2>&1 \
	  || (tail -20 $(1)/logs/eco_shift.log; exit 1)

$(1)/eco.odb: $(1)/eco_shift.odb $(call pwc_stamp,eco_route)
	rm -f $(1)/eco_route_pins.txt $(1)/logs/eco_route_*.log
	for session in 0 1 2 3 4 5; do \
	  $(PWC_ENV) BUILD_DIR=$(1) ECO_INPUT=eco_shift $(OPENROAD) flow/eco_route.tcl > $(1)/logs/eco_route_$$$$session.log 2>&1; \
	  status=$$$$?; cp $(1)/logs/eco_route_$$$$session.log $(1)/logs/eco_route.log; \
	  [ $$$$status -eq 3 ] || break; \
	done; \
	[ $$$$status -eq 0 ] || (tail -20 $(1)/logs/eco_route.log; exit 1)
endef

$(eval $(call PWC_ECO_ROUND,$(PWC_BUILD)/eco2,$(PWC_BUILD)/eco))
$(eval $(call PWC_ECO_ROUND,$(PWC_BUILD)/eco3,$(PWC_BUILD)/eco2/eco))

# METAL ECO M1
# The TAP's done_seen may fall in Test-Logic-Reset. In release 1.0.2's netlist
# its next state is an AO21 of done_seen and the Test-Logic-Reset decode, or
# done_sync and not the decode. Moving the AO21's A2 from the decode to
# done_sync gives done_sync and (done_seen or not the decode), the mended RTL.
# No cell is added or moved. The two nets lose their wires and get new guides,
# and the ECO route connects them.
PWC_M1 := $(PWC_BUILD)/m1

$(PWC_M1)/eco_shift.odb: $(PWC_BUILD)/eco3/eco.odb flow/eco/m1.tcl $(PWC_SETTINGS)
	mkdir -p $(PWC_M1)/reports $(PWC_M1)/logs
	$(PWC_ENV) BUILD_DIR=$(PWC_M1) ECO_START=$< $(OPENROAD) flow/eco/m1.tcl > $(PWC_M1)/logs/m1.log 2>&1 \
	  || (tail -20 $(PWC_M1)/logs/m1.log; exit 1)

$(PWC_M1)/eco.odb: $(PWC_M1)/eco_shift.odb $(call pwc_stamp,eco_route)
	rm -f $(PWC_M1)/eco_route_pins.txt $(PWC_M1)/logs/eco_route_*.log
	for session in 0 1 2 3 4 5; do \
	  $(PWC_ENV) BUILD_DIR=$(PWC_M1) ECO_INPUT=eco_shift $(OPENROAD) flow/eco_route.tcl > $(PWC_M1)/logs/eco_route_$$session.log 2>&1; \
	  status=$$?; cp $(PWC_M1)/logs/eco_route_$$session.log $(PWC_M1)/logs/eco_route.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || (tail -20 $(PWC_M1)/logs/eco_route.log; exit 1)

# The final database, DEF, netlist, parasitics, picture and congestion report
$(PWC_BUILD)/final.odb: $(PWC_M1)/eco.odb $(call pwc_stamp,finish)
	$(PWC_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl > $(PWC_BUILD)/logs/finish.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/finish.log; exit 1)

# GDS
# Streamed with KLayout as the platform does. The fakeram macros ship no
# layout, so their cells stay empty in the merged GDS. The stream's dates are
# cleared, so that two builds of one layout give equal files.
$(PWC_BUILD)/klayout.lyt: $(PWC_PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PWC_LEFS) --reference-dir $(PWC_BUILD)

$(PWC_BUILD)/final.gds: $(PWC_BUILD)/final.odb $(PWC_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pwc -rd in_def=$(PWC_BUILD)/final.def \
	  -rd in_files="$(PWC_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PWC_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PWC_BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/gds.log; exit 1)
	$(PYTHON_EXE) flow/gds_dates.py $@ >> $(PWC_BUILD)/logs/gds.log

# STAGE REPORTS
# One session for each mode and corner after the tree and after routing, and
# the clock tree's latency and skew at each corner
$(PWC_BUILD)/reports/cts_timing.txt: $(call PWC_STAGE_TIMING,cts)
	head -qn 1 $^ > $@

$(PWC_BUILD)/reports/eco_timing.txt: $(call PWC_STAGE_TIMING,eco)
	head -qn 1 $^ > $@

$(PWC_BUILD)/reports/final_timing.txt: $(call PWC_STAGE_TIMING,final)
	head -qn 1 $^ > $@

$(PWC_BUILD)/reports/cts_timing_%.txt: $(PWC_BUILD)/cts.odb $(call pwc_stamp,report)
	$(PWC_ENV) STAGE=cts MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl \
	  > $(PWC_BUILD)/logs/report_cts_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/report_cts_$*.log; exit 1)

$(PWC_BUILD)/reports/eco_timing_%.txt: $(PWC_BUILD)/eco.odb $(PWC_BUILD)/eco.spef $(call pwc_stamp,report)
	$(PWC_ENV) STAGE=eco MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl \
	  > $(PWC_BUILD)/logs/report_eco_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/report_eco_$*.log; exit 1)

$(PWC_BUILD)/reports/final_timing_%.txt: $(PWC_BUILD)/final.odb $(call pwc_stamp,report)
	$(PWC_ENV) STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/report.tcl \
	  > $(PWC_BUILD)/logs/report_final_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/report_final_$*.log; exit 1)

$(PWC_BUILD)/reports/cts_clocks_%.txt: $(PWC_BUILD)/cts.odb $(call pwc_stamp,clock_report)
	$(PWC_ENV) STAGE=cts MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/clock_report.tcl \
	  > $(PWC_BUILD)/logs/clock_report_cts_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/clock_report_cts_$*.log; exit 1)

$(PWC_BUILD)/reports/final_clocks_%.txt: $(PWC_BUILD)/final.odb $(call pwc_stamp,clock_report)
	$(PWC_ENV) STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/clock_report.tcl \
	  > $(PWC_BUILD)/logs/clock_report_final_$*.log 2>&1 || (tail -20 $(PWC_BUILD)/logs/clock_report_final_$*.log; exit 1)

# HAND-OFF VIEWS
# Each timing model and each constraint file is written in a session of its
# own, so that one corner's or mode's figures cannot leak into another's.
# ASAP7 has one set of extraction rules, so the parasitics are the same at
# every corner and one SPEF serves SS, TT and FF.
$(PWC_HANDOFF)/pwc.gds: $(PWC_BUILD)/final.gds
	mkdir -p $(PWC_HANDOFF)
	cp $< $@

$(PWC_HANDOFF)/pwc.v $(PWC_HANDOFF)/pwc.spef: $(PWC_HANDOFF)/pwc.%: $(PWC_BUILD)/final.odb
	mkdir -p $(PWC_HANDOFF)
	cp $(PWC_BUILD)/final.$* $@

$(PWC_HANDOFF)/pwc.lef: $(PWC_BUILD)/final.odb flow/views.tcl $(PWC_SETTINGS)
	mkdir -p $(PWC_HANDOFF)
	$(PWC_ENV) VIEW=abstract $(OPENROAD) flow/views.tcl > $(PWC_BUILD)/logs/view_abstract.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/view_abstract.log; exit 1)

$(PWC_HANDOFF)/pwc_%.lib: $(PWC_BUILD)/final.odb flow/views.tcl $(PWC_SDC) $(PWC_SETTINGS)
	mkdir -p $(PWC_HANDOFF)
	$(PWC_ENV) VIEW=timing CORNER=$* $(OPENROAD) flow/views.tcl > $(PWC_BUILD)/logs/view_timing_$*.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/view_timing_$*.log; exit 1)

$(PWC_HANDOFF)/pwc_%.sdc: $(PWC_BUILD)/final.odb flow/views.tcl $(PWC_SDC) $(PWC_SETTINGS)
	mkdir -p $(PWC_HANDOFF)
	$(PWC_ENV) VIEW=constraints MODE=$* $(OPENROAD) flow/views.tcl > $(PWC_BUILD)/logs/view_constraints_$*.log 2>&1 \
	  || (tail -20 $(PWC_BUILD)/logs/view_constraints_$*.log; exit 1)

# The abstract and the timing models are committed under views/, and
# sign-off compares them with the ones that make handoff builds
views: $(PWC_HANDOFF_MODELS)
	mkdir -p views
	cp $^ views/

# Ports of the RTL against the abstract, the models and the constraints:
# names, directions, widths, pin edges and layers, supply pins and
# obstructions, and each model's port timing against the inside budgets
check_views: $(PWC_HANDOFF_MODELS) $(PWC_HANDOFF_SDC) flow/check_views.py $(DESIGN_JSON) $(SIGNOFF_CONFIG)
	python3 flow/check_views.py $(DESIGN_JSON) $(SIGNOFF_CONFIG) $(PWC_HANDOFF_MODELS) $(PWC_HANDOFF_SDC)

.PHONY: final_floorplan final_scan final_clocks

# OWN CHECKS ON THE FINAL LAYOUT
final_floorplan: $(PWC_BUILD)/final.odb
	$(PWC_ENV) DATABASE=$(PWC_BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl

final_scan: $(PWC_BUILD)/final.odb
	$(PWC_ENV) DATABASE=$(PWC_BUILD)/final.odb $(OPENROAD) flow/check_scan.tcl

final_clocks: $(call PWC_STAGE_CLOCKS,final)
	python3 flow/check_clocks.py $(PWC_BUILD)/reports/macro_lead.txt $^
