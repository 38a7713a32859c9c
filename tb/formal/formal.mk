# PROOFS
# Each proof runs on the RTL, and then on a copy of the RTL with one known
# fault, where it must fail.

FORMAL_BUILD := build/formal
FORMAL_PROOFS := mbist_start mbist_wait tap_start tap_reset tap_done
FORMAL_FAULT_mbist_start := rtl/pwc_mbist.v|s/run_sync \& ~run_seen;/run_sync \& ~run_seen \& ~abort_sync;/
FORMAL_FAULT_mbist_wait := rtl/pwc_mbist.v|s/if (waited \& abort_sync)/if (abort_sync)/
FORMAL_FAULT_tap_start := rtl/pwc_tap.v|s/(~mbist_start \& ~dr_shift\[1\])/(~mbist_start)/
FORMAL_FAULT_tap_reset := rtl/pwc_tap.v|s/end else if (state != TEST_LOGIC_RESET) begin/end else if (trst_n) begin/
FORMAL_FAULT_tap_done := rtl/pwc_tap.v|s/done_seen <= done_seen \& done_sync;/done_seen <= done_seen;/

.PHONY: formal

formal:
	@command -v sby > /dev/null || { echo "formal: sby not found"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)/src
	@for proof in $(FORMAL_PROOFS); do \
	  case $$proof in \
	    mbist_start) fault='$(FORMAL_FAULT_mbist_start)' ;; \
	    mbist_wait) fault='$(FORMAL_FAULT_mbist_wait)' ;; \
	    tap_start) fault='$(FORMAL_FAULT_tap_start)' ;; \
	    tap_reset) fault='$(FORMAL_FAULT_tap_reset)' ;; \
	    tap_done) fault='$(FORMAL_FAULT_tap_done)' ;; \
	  esac; \
	  case $$proof in \
	    mbist_start | mbist_wait) script=mbist_crossing ;; \
	    tap_start | tap_reset | tap_done) script=tap ;; \
	  esac; \
	  source=$${fault%%|*}; \
	  sed "$${fault#*|}" $$source > $(FORMAL_BUILD)/src/$$(basename $$source); \
	  if cmp -s $$source $(FORMAL_BUILD)/src/$$(basename $$source); then \
	    echo "formal $$proof: FAIL, the fault did not change $$source"; exit 1; \
	  fi; \
	  timeout 600 sby -f -d $(FORMAL_BUILD)/$$proof tb/formal/$$script.sby prove > $(FORMAL_BUILD)/$$proof.log 2>&1; \
	  if ! grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$$proof.log; then \
	    echo "formal $$proof: FAIL, see $(FORMAL_BUILD)/$$proof.log"; exit 1; \
	  fi; \
	  timeout 600 sby -f -d $(FORMAL_BUILD)/$${proof}_fault tb/formal/$$script.sby bad > $(FORMAL_BUILD)/$${proof}_fault.log 2>&1; \
	  if ! grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/$${proof}_fault.log; then \
	    echo "formal $$proof: FAIL, the faulty copy was not caught, see $(FORMAL_BUILD)/$${proof}_fault.log"; exit 1; \
	  fi; \
	  echo "formal $$proof: PASS, and the faulty copy fails"; \
	done
