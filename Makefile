# Sungazer-HJ build: make <target>; build/ holds every result
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: all
all: place

include flow/common.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk

# Landing checks, run by .ci/run on every landing
CI_OUT := build/ci
.PHONY: ci
ci:
	signoff run signoff/hj_slice.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/slice_function
	signoff run signoff/hj_gather.toml -j $(THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/top_function
	$(MAKE) slice-gpl
	signoff run signoff/hj_slice.toml -j $(THREADS) --early build/slice/3_gpl.odb --out $(CI_OUT)/slice_early
	$(MAKE) top-synth
	signoff run signoff/hj_gather.toml -j $(THREADS) --early build/top/1_synth.v --out $(CI_OUT)/top_early
	$(MAKE) check-floorplan check-floorplan-test
