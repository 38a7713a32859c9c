THREADS ?= 4
SIGNOFF_CONFIG := signoff/pwc.toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all test bench early signoff clean

all: place reports

# CI
test: bench formal place check_floorplan check_scan early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CHECKS) --out build/signoff/bench

early: build/pwc/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/pwc/placed.odb --out build/signoff/early

# FULL SIGN-OFF
# The flow to GDS and the hand-off views, the sign-off command with its
# figures recorded in runs/signoff.csv, then our own checks on the same
# layout, one at a time. Every check runs, and the target fails if any did.
# Checks in parallel makes raced on the stage stamps and rebuilt the layout
# under each other (run a102). On a kept layout, OWN_CHECK_ARGS gives the
# checks' makes the -o that make does not pass on. The layout starts from
# the base netlist, so synth.v, which sign-off reads, is a target of its own.
OWN_CHECKS := final_floorplan final_scan final_clocks xcheck ir_bist check_views bist_defects scan_capture

signoff: synth finish handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/pwc || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) $(OWN_CHECK_ARGS) || { echo "OWN CHECK FAILED $$check"; status=1; }; \
	done; \
	exit $$status

include flow/flow.mk
include flow/checks.mk
include model/murphi/model.mk
include tb/formal/formal.mk
