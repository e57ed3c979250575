# Own checks of the targets that signoff does not measure, and flat timing of both levels

TARGET_DIR ?= build/targets
FLAT_DIR ?= build/flat
TARGET_OPENROAD := openroad -no_init -no_splash -exit -threads 4
FLAT_STA := sta -no_init -no_splash -exit -threads 4

# Flat timing
# The routed netlists and SPEF of both levels. FLAT_INPUTS=development takes
# the netlists and placement estimates that flat-development-inputs writes
# from the newest databases, with the H-tree's own extraction read over the
# estimate, and FLAT_NO_SPEF=1 times without parasitics.
# On either, a target over its limit fails, and one within it counts as not
# measured.
FLAT_TOP_NETLIST ?= build/top/hj_gather.v
FLAT_TOP_SPEF_slow ?= build/top/hj_gather_slow.spef
FLAT_TOP_SPEF_fast ?= build/top/hj_gather_fast.spef
FLAT_SLICE_NETLIST ?= build/slice/hj_slice.v
FLAT_SLICE_SPEF_slow ?= build/slice/hj_slice_slow.spef
FLAT_SLICE_SPEF_fast ?= build/slice/hj_slice_fast.spef
FLAT_NO_SPEF ?=
FLAT_INPUTS ?= routed
FLAT_TREE_SPEF :=

FLAT_DEVELOPMENT_DIR ?= build/flat/development
FLAT_DEVELOPMENT_TOP ?= $(firstword $(wildcard $(HTREE_ODB) build/top/place.odb) $(HTREE_ODB))
FLAT_DEVELOPMENT_SLICE ?= $(firstword $(wildcard build/slice/eco.odb build/slice/route.odb build/slice/grt.odb build/slice/cts.odb) build/slice/grt.odb)
FLAT_DEVELOPMENT_SLICE_LIB ?= $(TARGET_SLICE_LIB_SLOW)
ifeq ($(FLAT_INPUTS),development)
FLAT_TOP_NETLIST := $(FLAT_DEVELOPMENT_DIR)/hj_gather.v
FLAT_TOP_SPEF_slow := $(FLAT_DEVELOPMENT_DIR)/hj_gather.spef
FLAT_TOP_SPEF_fast := $(FLAT_DEVELOPMENT_DIR)/hj_gather.spef
FLAT_TREE_SPEF := $(basename $(HTREE_ODB)).spef
FLAT_SLICE_NETLIST := $(FLAT_DEVELOPMENT_DIR)/hj_slice.v
FLAT_SLICE_SPEF_slow := $(FLAT_DEVELOPMENT_DIR)/hj_slice.spef
FLAT_SLICE_SPEF_fast := $(FLAT_DEVELOPMENT_DIR)/hj_slice.spef
endif

FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SESSION_TARGETS := $(addprefix flat-,$(FLAT_SESSIONS))

# $(call flat_session,MODE,CORNER,OUT_DIR,TOP_NETLIST,TOP_SPEF,INPUTS) runs one session
flat_session = mkdir -p $(3) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(5) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_INPUTS=$(6) FLAT_TREE_SPEF=$(FLAT_TREE_SPEF) \
  /usr/bin/time -f "flat timing: %e s, %M kB" $(FLAT_STA) scripts/flat_timing.tcl > $(3).log 2>&1

.PHONY: flat flat-development-inputs $(FLAT_SESSION_TARGETS)
flat: $(FLAT_SESSION_TARGETS)

$(FLAT_SESSION_TARGETS): flat-%:
	rm -rf $(FLAT_DIR)/$*
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/$*,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_$(word 2,$(subst _, ,$*))),$(FLAT_INPUTS)) \
	  || { grep -v "^Warning" $(FLAT_DIR)/$*.log | tail -5; exit 1; }
	grep -E "_(wns|tns)|clock_(insertion|skew)|flat timing: [0-9.]+ s" $(FLAT_DIR)/$*.log

flat-development-inputs:
	mkdir -p $(FLAT_DEVELOPMENT_DIR)
	LEVEL=top IN_ODB=$(FLAT_DEVELOPMENT_TOP) SLICE_LIB=$(FLAT_DEVELOPMENT_SLICE_LIB) \
	  OUT_NETLIST=$(FLAT_DEVELOPMENT_DIR)/hj_gather.v OUT_SPEF=$(FLAT_DEVELOPMENT_DIR)/hj_gather.spef \
	  $(TARGET_OPENROAD) scripts/targets/development_inputs.tcl > $(FLAT_DEVELOPMENT_DIR)/top.log 2>&1
	LEVEL=slice IN_ODB=$(FLAT_DEVELOPMENT_SLICE) \
	  OUT_NETLIST=$(FLAT_DEVELOPMENT_DIR)/hj_slice.v OUT_SPEF=$(FLAT_DEVELOPMENT_DIR)/hj_slice.spef \
	  $(TARGET_OPENROAD) scripts/targets/development_inputs.tcl > $(FLAT_DEVELOPMENT_DIR)/slice.log 2>&1
	echo "flat-development-inputs: $(FLAT_DEVELOPMENT_TOP) and $(FLAT_DEVELOPMENT_SLICE), placement estimates"

# Before repair
# The top's tree without any repair and the slice's clock-tree database, on
# placement estimates. The slice repairs hold in the session that builds
# its tree, so no slice database has a tree and no hold buffers. With
# FLAT_WITHOUT_SLICE_HOLD=1 the hold buffers are taken out of a copy of it.
FLAT_BEFORE_REPAIR_DIR ?= build/flat/before_repair
FLAT_BEFORE_REPAIR_TOP ?= build/top/cts_tree.odb
FLAT_BEFORE_REPAIR_SLICE ?= build/slice/cts.odb
FLAT_WITHOUT_SLICE_HOLD ?=
FLAT_BEFORE_REPAIR_SLICE_INPUT := $(if $(FLAT_WITHOUT_SLICE_HOLD),$(FLAT_BEFORE_REPAIR_DIR)/slice_without_hold.odb,$(FLAT_BEFORE_REPAIR_SLICE))

.PHONY: flat-before-repair
flat-before-repair:
	mkdir -p $(FLAT_BEFORE_REPAIR_DIR)
	$(if $(FLAT_WITHOUT_SLICE_HOLD),IN_ODB=$(FLAT_BEFORE_REPAIR_SLICE) OUT_ODB=$(FLAT_BEFORE_REPAIR_SLICE_INPUT) \
	  $(TARGET_OPENROAD) scripts/targets/without_hold_buffers.tcl > $(FLAT_BEFORE_REPAIR_DIR)/without_hold.log 2>&1 \
	  && tail -1 $(FLAT_BEFORE_REPAIR_DIR)/without_hold.log)
	$(MAKE) --no-print-directory flat-development-inputs FLAT_DEVELOPMENT_DIR=$(FLAT_BEFORE_REPAIR_DIR)/inputs \
	  FLAT_DEVELOPMENT_TOP=$(FLAT_BEFORE_REPAIR_TOP) FLAT_DEVELOPMENT_SLICE=$(FLAT_BEFORE_REPAIR_SLICE_INPUT)
	$(MAKE) --no-print-directory flat FLAT_INPUTS=development FLAT_DEVELOPMENT_DIR=$(FLAT_BEFORE_REPAIR_DIR)/inputs \
	  FLAT_DIR=$(FLAT_BEFORE_REPAIR_DIR)

# Port budgets and boundary hold
# Both read the port groups of the four flat sessions. The tables in the
# integration notes name the runs of the two levels, which have to be given.
PORT_BUDGETS_TOP_RUN ?=
PORT_BUDGETS_SLICE_RUN ?= $(PORT_BUDGETS_TOP_RUN)
BOUNDARY_HOLD_INPUTS ?= before_repair=$(FLAT_BEFORE_REPAIR_DIR) routed=$(FLAT_DIR)

.PHONY: port-budgets boundary-hold
port-budgets:
	python3 scripts/port_budgets.py $(FLAT_DIR) "$(PORT_BUDGETS_TOP_RUN)" "$(PORT_BUDGETS_SLICE_RUN)" doc/integration.rst

boundary-hold:
	python3 scripts/boundary_hold.py $(BOUNDARY_HOLD_INPUTS)

# Targets
# Each check writes TARGET_DIR/KEY.txt. What it reads is the current build:
# the routed netlist of a level once it exists, else its newest database.
TARGET_KEYS := hj_gather_tap_spread hj_gather_insertion_delay hj_gather_skew hj_flat_setup hj_flat_hold \
  hj_slice_hold_buffers hj_gather_hold_buffers hj_slice_slvt hj_gather_slvt hj_slice_utilization hj_gather_channels
TARGET_TAP_REPORT ?= $(HTREE_DIR)/tap_report.txt
TARGET_SLICE_DESIGN ?= $(firstword $(wildcard build/slice/hj_slice.v build/slice/eco.odb build/slice/route.odb build/slice/grt.odb \
  build/slice/cts.odb) build/slice/hj_slice.v)
TARGET_TOP_DESIGN ?= $(firstword $(wildcard build/top/hj_gather.v $(HTREE_ODB) build/top/place.odb) build/top/hj_gather.v)
TARGET_SLICE_FLOORPLAN ?= build/slice/floorplan.odb
TARGET_TOP_PLACED ?= $(firstword $(wildcard $(HTREE_ODB) build/top/place.odb) build/top/place.odb)
TARGET_SLICE_LEF ?= $(SLICE_LEF)
TARGET_SLICE_LIB_SLOW ?= $(HTREE_SLICE_LIB_SLOW)
TARGET_SLICE_LIB_FAST ?= $(HTREE_SLICE_LIB_FAST)

# $(call target_cells,LEVEL,MEASURE,INPUT,RESULT_DIR) counts hold buffers or SLVT cells
target_cells = mkdir -p $(4) && TARGET_DIR=$(4) TARGET_LEVEL=$(1) TARGET_MEASURE=$(2) TARGET_INPUT=$(3) \
  TARGET_SLICE_LEF=$(TARGET_SLICE_LEF) $(TARGET_OPENROAD) scripts/targets/cells.tcl > $(4)/$(1)_$(2).log 2>&1; \
  code=$$?; tail -1 $(4)/$(1)_$(2).log; [ $$code -eq 0 ]

# $(call target_floorplan,LEVEL,DATABASE,MEASURE,RESULT_DIR) runs the floorplan check and reads one figure
target_floorplan = mkdir -p $(4) && CHECK_LEVEL=$(1) CHECK_ODB=$(2) \
  $(TARGET_OPENROAD) scripts/check_floorplan.tcl > $(4)/check_$(1).log 2>&1; \
  TARGET_DIR=$(4) tclsh scripts/targets/floorplan.tcl $(3) $(4)/check_$(1).log

.PHONY: targets targets-test
targets:
	mkdir -p $(TARGET_DIR)
	rm -f $(addprefix $(TARGET_DIR)/,$(addsuffix .txt,$(TARGET_KEYS)))
	TARGET_DIR=$(TARGET_DIR) tclsh scripts/targets/taps.tcl $(TARGET_TAP_REPORT) || true
	$(call target_cells,hj_slice,hold_buffers,$(TARGET_SLICE_DESIGN),$(TARGET_DIR)) || true
	$(call target_cells,hj_gather,hold_buffers,$(TARGET_TOP_DESIGN),$(TARGET_DIR)) || true
	$(call target_cells,hj_slice,slvt,$(TARGET_SLICE_DESIGN),$(TARGET_DIR)) || true
	$(call target_cells,hj_gather,slvt,$(TARGET_TOP_DESIGN),$(TARGET_DIR)) || true
	$(call target_floorplan,slice,$(TARGET_SLICE_FLOORPLAN),utilization,$(TARGET_DIR)) || true
	$(call target_floorplan,top,$(TARGET_TOP_PLACED),channels,$(TARGET_DIR)) || true
	rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))
	$(MAKE) --no-print-directory -k flat || true
	for measure in insertion skew setup hold; do \
	  TARGET_DIR=$(TARGET_DIR) tclsh scripts/targets/flat.tcl $$measure $(FLAT_DIR) $(FLAT_SESSIONS) || true; \
	done
	@echo
	tclsh scripts/targets/summary.tcl signoff/pending $(TARGET_DIR) $(TARGET_KEYS)

# Bad inputs
# Every check must fail on a damaged copy of what it reads, with a figure
# over its limit and not for want of a figure.
TARGET_TEST_DIR := $(TARGET_DIR)/test
TARGET_TEST_RESULTS := $(TARGET_TEST_DIR)/results
TARGET_TEST_SLICE_ODB ?= $(firstword $(wildcard build/slice/eco.odb build/slice/route.odb build/slice/grt.odb) build/slice/grt.odb)
TARGET_TEST_TOP_TREE ?= $(FLAT_DEVELOPMENT_TOP)
TARGET_TEST_DELAY_CELLS := 100
TARGET_TREE_ENV = THREADS=4 DESIGN=hj_gather SLICE_LEF=$(HTREE_SLICE_LEF) TOP_SDC=$(HTREE_SDC) \
  BUILD_DIR=$(TARGET_TEST_DIR)/htree REPORT_DIR=$(TARGET_TEST_DIR)/htree

# $(call expect_failure,KEY[,PATTERN]) passes only when KEY failed on a figure (and its detail matches PATTERN)
expect_failure = if grep -q "^verdict FAIL" $(TARGET_TEST_RESULTS)/$(1).txt && \
    ! grep -q "^figure none" $(TARGET_TEST_RESULTS)/$(1).txt && \
    ! grep -q "not measured" $(TARGET_TEST_RESULTS)/$(1).txt && \
    grep -q "^detail .*$(2)" $(TARGET_TEST_RESULTS)/$(1).txt; then \
    echo "targets-test: $(1) fails on its bad input, as it should"; \
  else \
    echo "targets-test: FAIL, $(1) did not fail on a figure$(if $(2), in $(2))"; \
    cat $(TARGET_TEST_RESULTS)/$(1).txt 2>/dev/null; failed=1; \
  fi

TARGET_TEST_PARTS := targets-test-taps targets-test-flat targets-test-cells targets-test-floorplan targets-test-summary \
  targets-test-port-budgets
.PHONY: $(TARGET_TEST_PARTS)

targets-test-taps:
	rm -rf $(TARGET_TEST_DIR)/htree $(TARGET_TEST_RESULTS)/hj_gather_tap_spread.txt
	mkdir -p $(TARGET_TEST_DIR)/htree $(TARGET_TEST_RESULTS)
	$(TARGET_TREE_ENV) SLICE_LIB_SLOW=$(TARGET_SLICE_LIB_SLOW) IN_ODB=$(HTREE_IN) \
	  OUT_ODB=$(TARGET_TEST_DIR)/htree/htree.odb OUT_SPEF=$(TARGET_TEST_DIR)/htree/htree.spef \
	  UNBALANCED_PAIR=2 UNBALANCED_LENGTH=120 $(TARGET_OPENROAD) flow/clock/htree.tcl > $(TARGET_TEST_DIR)/htree/htree.log 2>&1
	for corner in slow fast; do \
	  $(TARGET_TREE_ENV) IN_ODB=$(TARGET_TEST_DIR)/htree/htree.odb IN_SPEF=$(TARGET_TEST_DIR)/htree/htree.spef CORNER=$$corner \
	    SLICE_LIB=$$([ $$corner = slow ] && echo $(TARGET_SLICE_LIB_SLOW) || echo $(TARGET_SLICE_LIB_FAST)) \
	    $(TARGET_OPENROAD) flow/clock/tap_report.tcl > $(TARGET_TEST_DIR)/htree/taps_$$corner.log 2>&1; \
	done
	REPORT_DIR=$(TARGET_TEST_DIR)/htree tclsh flow/clock/tap_report.tcl > $(TARGET_TEST_DIR)/htree/report.log 2>&1 || true
	TARGET_DIR=$(TARGET_TEST_RESULTS) tclsh scripts/targets/taps.tcl $(TARGET_TEST_DIR)/htree/tap_report.txt || true

targets-test-flat:
	rm -rf $(TARGET_TEST_DIR)/late
	rm -f $(addprefix $(TARGET_TEST_RESULTS)/,hj_gather_insertion_delay.txt hj_gather_skew.txt hj_flat_setup.txt hj_flat_hold.txt)
	mkdir -p $(TARGET_TEST_DIR)/late $(TARGET_TEST_RESULTS)
	IN_ODB=$(TARGET_TEST_TOP_TREE) OUT_ODB=$(TARGET_TEST_DIR)/late/late.odb DELAY_CELLS=$(TARGET_TEST_DELAY_CELLS) \
	  $(TARGET_OPENROAD) tests/cases/late_slice_clock.tcl > $(TARGET_TEST_DIR)/late/damage.log 2>&1
	LEVEL=top IN_ODB=$(TARGET_TEST_DIR)/late/late.odb SLICE_LIB=$(FLAT_DEVELOPMENT_SLICE_LIB) \
	  OUT_NETLIST=$(TARGET_TEST_DIR)/late/hj_gather.v OUT_SPEF=$(TARGET_TEST_DIR)/late/hj_gather.spef \
	  $(TARGET_OPENROAD) scripts/targets/development_inputs.tcl > $(TARGET_TEST_DIR)/late/inputs.log 2>&1
	$(call flat_session,func,slow,$(TARGET_TEST_DIR)/late/func_slow,$(TARGET_TEST_DIR)/late/hj_gather.v,$(TARGET_TEST_DIR)/late/hj_gather.spef,development) \
	  || { tail -5 $(TARGET_TEST_DIR)/late/func_slow.log; exit 1; }
	for measure in insertion skew setup hold; do \
	  TARGET_DIR=$(TARGET_TEST_RESULTS) tclsh scripts/targets/flat.tcl $$measure $(TARGET_TEST_DIR)/late func_slow || true; \
	done
	if $(call flat_session,func,slow,$(TARGET_TEST_DIR)/late/no_spef,$(TARGET_TEST_DIR)/late/hj_gather.v,$(TARGET_TEST_DIR)/late/none.spef,routed); then \
	  echo "targets-test: flat timing ran without the top's SPEF"; exit 1; \
	fi
	grep "^flat timing: no $(TARGET_TEST_DIR)/late/none.spef" $(TARGET_TEST_DIR)/late/no_spef.log

targets-test-cells:
	rm -f $(TARGET_TEST_RESULTS)/hj_slice_hold_buffers.txt $(TARGET_TEST_RESULTS)/hj_gather_slvt.txt
	mkdir -p $(TARGET_TEST_DIR)/cells $(TARGET_TEST_RESULTS)
	IN_ODB=$(TARGET_TEST_SLICE_ODB) OUT_NETLIST=$(TARGET_TEST_DIR)/cells/hold_every_flop.v \
	  $(TARGET_OPENROAD) tests/cases/hold_every_flop.tcl > $(TARGET_TEST_DIR)/cells/hold_every_flop.log 2>&1
	$(call target_cells,hj_slice,hold_buffers,$(TARGET_TEST_DIR)/cells/hold_every_flop.v,$(TARGET_TEST_RESULTS)) || true
	IN_ODB=$(TARGET_TOP_PLACED) OUT_ODB=$(TARGET_TEST_DIR)/cells/swap_to_slvt.odb \
	  $(TARGET_OPENROAD) tests/cases/swap_to_slvt.tcl > $(TARGET_TEST_DIR)/cells/swap_to_slvt.log 2>&1
	$(call target_cells,hj_gather,slvt,$(TARGET_TEST_DIR)/cells/swap_to_slvt.odb,$(TARGET_TEST_RESULTS)) || true

targets-test-floorplan:
	rm -f $(TARGET_TEST_RESULTS)/hj_slice_utilization.txt $(TARGET_TEST_RESULTS)/hj_gather_channels.txt
	mkdir -p $(TARGET_TEST_DIR)/floorplan $(TARGET_TEST_RESULTS)
	IN_ODB=$(TARGET_SLICE_FLOORPLAN) OUT_ODB=$(TARGET_TEST_DIR)/floorplan/extra_sram.odb \
	  $(TARGET_OPENROAD) tests/cases/extra_sram.tcl > $(TARGET_TEST_DIR)/floorplan/extra_sram.log 2>&1
	$(call target_floorplan,slice,$(TARGET_TEST_DIR)/floorplan/extra_sram.odb,utilization,$(TARGET_TEST_RESULTS)) || true
	IN_ODB=$(TARGET_TOP_PLACED) OUT_ODB=$(TARGET_TEST_DIR)/floorplan/move_pair.odb \
	  $(TARGET_OPENROAD) tests/cases/move_pair.tcl > $(TARGET_TEST_DIR)/floorplan/move_pair.log 2>&1
	$(call target_floorplan,top,$(TARGET_TEST_DIR)/floorplan/move_pair.odb,channels,$(TARGET_TEST_RESULTS)) || true

# A passing target with a row, and a missed one without
targets-test-summary:
	mkdir -p $(TARGET_TEST_DIR)/summary
	$(call target_cells,hj_slice,slvt,$(TARGET_TEST_SLICE_ODB),$(TARGET_TEST_DIR)/summary)
	IN_ODB=$(TARGET_TOP_PLACED) OUT_ODB=$(TARGET_TEST_DIR)/summary/swap_to_slvt.odb \
	  $(TARGET_OPENROAD) tests/cases/swap_to_slvt.tcl > $(TARGET_TEST_DIR)/summary/swap_to_slvt.log 2>&1
	$(call target_cells,hj_gather,slvt,$(TARGET_TEST_DIR)/summary/swap_to_slvt.odb,$(TARGET_TEST_DIR)/summary) || true
	if tclsh scripts/targets/summary.tcl tests/cases/pending_stale_and_missing $(TARGET_TEST_DIR)/summary \
	    hj_slice_slvt hj_gather_slvt > $(TARGET_TEST_DIR)/summary/summary.log; then \
	  cat $(TARGET_TEST_DIR)/summary/summary.log; echo "targets-test: the summary passed a stale row and a missing one"; exit 1; \
	fi
	cat $(TARGET_TEST_DIR)/summary/summary.log

# A session whose rd_ hold figure of u_slice7 is missing, and copies of it
# without a session and with a line that is no figure. The notes must stay
# as they were.
TARGET_TEST_BUDGETS := $(TARGET_TEST_DIR)/port_budgets
TARGET_TEST_DAMAGED := tests/cases/port_groups_damaged

# $(call expect_budgets_failure,CASE,FLAT_DIR,MESSAGE) passes only when port_budgets.py fails on MESSAGE
expect_budgets_failure = if python3 scripts/port_budgets.py $(2) test test $(TARGET_TEST_BUDGETS)/integration.rst \
    > $(TARGET_TEST_BUDGETS)/$(1).log 2>&1; then \
    echo "targets-test: the port budgets were written from the $(1) case"; exit 1; \
  fi; \
  grep "^port budgets: FAIL, $(3)" $(TARGET_TEST_BUDGETS)/$(1).log

targets-test-port-budgets:
	rm -rf $(TARGET_TEST_BUDGETS)
	mkdir -p $(TARGET_TEST_BUDGETS)
	cp doc/integration.rst $(TARGET_TEST_BUDGETS)/integration.rst
	$(call expect_budgets_failure,missing_group,$(TARGET_TEST_DAMAGED),no hold figure of group rd_ on u_slice7)
	cp -r $(TARGET_TEST_DAMAGED) $(TARGET_TEST_BUDGETS)/missing_session
	rm -r $(TARGET_TEST_BUDGETS)/missing_session/func_slow
	$(call expect_budgets_failure,missing_session,$(TARGET_TEST_BUDGETS)/missing_session,no session func_slow)
	cp -r $(TARGET_TEST_DAMAGED) $(TARGET_TEST_BUDGETS)/unparsed
	echo "group u_slice3 rec setup" >> $(TARGET_TEST_BUDGETS)/unparsed/func_slow/port_groups.txt
	$(call expect_budgets_failure,unparsed,$(TARGET_TEST_BUDGETS)/unparsed,unparsed line)
	cmp doc/integration.rst $(TARGET_TEST_BUDGETS)/integration.rst

targets-test: $(TARGET_TEST_PARTS)
	@failed=0; \
	$(call expect_failure,hj_gather_tap_spread); \
	$(call expect_failure,hj_gather_insertion_delay,latest u_slice7/); \
	$(call expect_failure,hj_gather_skew); \
	$(call expect_failure,hj_flat_setup,worst u_slice7/); \
	$(call expect_failure,hj_flat_hold,to u_slice7/); \
	$(call expect_failure,hj_slice_hold_buffers); \
	$(call expect_failure,hj_gather_slvt); \
	$(call expect_failure,hj_slice_utilization); \
	$(call expect_failure,hj_gather_channels); \
	if grep -q "^hj_slice_slvt .* stale" $(TARGET_TEST_DIR)/summary/summary.log && \
	    grep -q "^hj_gather_slvt .* no row" $(TARGET_TEST_DIR)/summary/summary.log; then \
	  echo "targets-test: the summary fails on a stale row and a missing one, as it should"; \
	else \
	  echo "targets-test: FAIL, the summary did not flag the stale and the missing row"; failed=1; \
	fi; \
	if [ $$(cat $(TARGET_TEST_BUDGETS)/*.log | grep -c "^port budgets: FAIL") -eq 3 ]; then \
	  echo "targets-test: the port budgets fail on a missing group, a missing session and an unparsed line, as they should"; \
	else \
	  echo "targets-test: FAIL, the port budgets did not fail on each damaged input"; failed=1; \
	fi; \
	[ $$failed -eq 0 ]
