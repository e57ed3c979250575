# Sungazer-HJ build: make <target>; build/ holds every result
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# Both levels to GDS: the slice with its abstract and timing views, then the
# top and the flat GDS with the slice merged in
.PHONY: all
all: slice-gds slice-views slice-abstract top-gds-flat

include flow/common.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
-include flow/power.mk
-include tests/reset.mk
-include flow/clock.mk
-include flow/targets.mk
-include tests/scan.mk

# File lists of the design JSONs, from rtl/slice/files.f and rtl/spine/files.f
.PHONY: design-files
design-files:
	python3 scripts/design_files.py

# Landing checks, run by .ci/run on every landing. The two function runs and
# the flow go side by side (make -j3 ci), four cores each.
CI_OUT := build/ci
CI_OPENROAD := openroad -no_init -no_splash -exit -threads 4
.PHONY: ci ci-function-slice ci-function-top ci-flow
ci: ci-function-slice ci-function-top ci-flow
	@echo "ci: every landing check passed"

ci-function-slice:
	signoff run signoff/hj_slice.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/slice_function

ci-function-top:
	signoff run signoff/hj_gather.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function

# The slice is placed through global placement and the top through its
# floorplan, since the top's placement takes most of an hour
ci-flow:
	$(MAKE) slice-gpl
	signoff run signoff/hj_slice.toml -j 4 --early build/slice/gpl.odb --out $(CI_OUT)/slice_early
	$(MAKE) top-synth
	signoff run signoff/hj_gather.toml -j 4 --early build/top/synth/netlist.v --out $(CI_OUT)/top_early
	$(MAKE) top-floorplan SLICE_ABSTRACT_STAGE=pdn
	CHECK_LEVEL=slice CHECK_ODB=build/slice/gpl.odb $(CI_OPENROAD) scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_STAGE=floorplan CHECK_ODB=build/top/pdn.odb $(CI_OPENROAD) scripts/check_floorplan.tcl
	mkdir -p $(CI_OUT)/turned
	IN_ODB=build/top/pdn.odb OUT_ODB=$(CI_OUT)/turned/turned.odb $(CI_OPENROAD) tests/cases/turn_slice.tcl
	! CHECK_LEVEL=top CHECK_STAGE=floorplan CHECK_ODB=$(CI_OUT)/turned/turned.odb $(CI_OPENROAD) \
	  scripts/check_floorplan.tcl > $(CI_OUT)/turned/check.log 2>&1
	grep "^FAIL orientation" $(CI_OUT)/turned/check.log
	$(MAKE) reset-sim reset-sim-test

# Hand-off views of both levels and the H-tree, with a manifest that names
# each file's source, stage, run and commit
HANDOFF_DIR := build/handoff
HANDOFF_RUN ?= handoff
.PHONY: handoff
handoff: slice-gds slice-finish slice-views slice-abstract top-finish top-gds top-gds-flat
	$(MAKE) htree-routed-taps || test -f $(HTREE_DIR)/routed/tap_report.txt
	python3 scripts/handoff.py $(HANDOFF_DIR) $(HANDOFF_RUN)

# Sign-off of every level from this checkout: both levels to GDS, the
# machine's signoff command on each (the slice first, since the top's level
# check reads its run), then the project's own checks. It takes hours and
# runs outside CI. With make -k every part runs, and make fails if any did.
.PHONY: signoff signoff-slice signoff-top own-checks
signoff: signoff-slice signoff-top own-checks

signoff-slice: slice-gds slice-finish slice-views slice-abstract
	signoff run signoff/hj_slice.toml -j 4

signoff-top: signoff-slice top-gds-flat
	signoff run signoff/hj_gather.toml -j 4

own-checks: slice-finish top-finish
	$(MAKE) scan-sim-slice scan-sim-slice-cut scan-sim-top scan-sim-top-cut
	$(MAKE) reset-sim reset-sim-test
	$(MAKE) htree-routed-taps || true
	$(MAKE) -j2 targets targets-test TARGET_TAP_REPORT=$(HTREE_DIR)/routed/tap_report.txt
