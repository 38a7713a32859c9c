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
# The flow to GDS and the hand-off views, then the sign-off command with its
# figures recorded in runs/signoff.csv and, beside it, our own checks on the
# same layout, four at a time, each with its output kept together. Every check
# runs, and the target fails if any did.
OWN_CHECKS := final_floorplan final_scan final_clocks xcheck ir_bist check_views bist_defects scan_capture
OWN_JOBS := 4

signoff: finish handoff
	status=0; \
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) -O $(OWN_CHECKS:%=own_%) THREADS=$(THREADS) \
	  > build/pwc/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/pwc || status=1; \
	wait $$own || status=1; \
	cat build/pwc/logs/own_checks.log; \
	exit $$status

own_%:
	@$(MAKE) --no-print-directory $* THREADS=$(THREADS) || { echo "OWN CHECK FAILED $*"; exit 1; }

include flow/flow.mk
include flow/checks.mk
include model/murphi/model.mk
include tb/formal/formal.mk
