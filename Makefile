# Sungazer-HJ build: make <target>; build/ holds every result
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# Both levels as far as the flow reaches today: the slice to its global route
# and views, the top placed, and the H-tree with its tap report
.PHONY: all
all: slice-views slice-grt top-place top-htree

include flow/common.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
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
