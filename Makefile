THREADS ?= 4
SIGNOFF_CONFIG := signoff/pwc.toml
SIGNOFF_CHECKS ?= lock,design,bench,mutants

.PHONY: all test bench early signoff clean

all: place reports

# CI
test: bench place check_floorplan check_scan early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CHECKS) --out build/signoff/bench

early: build/pwc/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/pwc/placed.odb --out build/signoff/early

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/pwc

clean:
	rm -rf build/pwc build/signoff build/murphi

include flow/flow.mk
include model/murphi/model.mk
