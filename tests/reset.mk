# Four-state reset simulation on Icarus: make reset-sim, make reset-sim-test

RESET_SIM_DIR := build/reset_sim

.PHONY: reset-sim
reset-sim:
	@failed=0; \
	scripts/reset_sim.sh slice || failed=1; \
	scripts/reset_sim.sh top || failed=1; \
	[ $$failed -eq 0 ]

# Each fault removes the reset of one control register in a copy of the RTL.
# The test passes only when the simulation of that copy fails on the output
# that the register drives.
RESET_SIM_FAULTS := \
  slice:res_valid:reset_fault_res_valid \
  top:s_axis_probe_tready:reset_fault_probe_tready

.PHONY: reset-sim-test
reset-sim-test:
	@failed=0; \
	for fault in $(RESET_SIM_FAULTS); do \
	  IFS=: read -r level output name <<< "$$fault"; \
	  copy=$(RESET_SIM_DIR)/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl designs $$copy/; \
	  if ! patch -s -p1 -F0 --no-backup-if-mismatch -d $$copy < tests/cases/$$name.patch; then \
	    echo "$$name: FAIL, the fault does not apply to the RTL"; \
	    failed=1; \
	    continue; \
	  fi; \
	  scripts/reset_sim.sh $$level $$copy $$copy/sim > $$copy/run.log 2>&1 && code=0 || code=$$?; \
	  caught=$$(grep -m1 "^$$output  *FAIL " $$copy/run.log || true); \
	  if [ $$code -eq 0 ]; then \
	    echo "$$name: FAIL, the $$level simulation passed with the fault"; \
	    failed=1; \
	  elif [ -z "$$caught" ]; then \
	    echo "$$name: FAIL, the $$level simulation failed, but not on $$output (see $$copy/run.log)"; \
	    failed=1; \
	  else \
	    echo "$$name: PASS, $$level simulation fails as it should"; \
	    echo "    $$caught"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
