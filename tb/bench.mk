# Top-level testbench on Verilator: make bench

BENCH_DIR := build/bench
BENCH_DESIGN := designs/hj_gather.json
BENCH_PERIOD_NS := 0.9375
BENCH_THREADS ?= 2

# Design files, bench files and runs come from the design's JSON, as sign-off reads them
bench_json = $(shell python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')
BENCH_RTL := $(call bench_json,d["files"])
BENCH_TB := $(call bench_json,d["bench"]["files"])
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_LISTS := rtl/slice/files.f rtl/spine/files.f

# The top's JSON must name every file of the two lists, and the slice's its own
# list, with the rest among its bench files, or sign-off builds another design
.PHONY: bench-files
bench-files:
	@python3 -c 'import json, sys; \
	  listed = [{line.strip() for line in open(name) if line.strip() and not line.startswith("#")} for name in sys.argv[1:]]; \
	  top = json.load(open("designs/hj_gather.json")); \
	  block = json.load(open("designs/hj_slice.json")); \
	  stale = []; \
	  stale += [] if set(top["files"]) == listed[0] | listed[1] else ["designs/hj_gather.json"]; \
	  stale += [] if set(block["files"]) == listed[0] and set(block["files"]) | set(block["bench"]["files"]) >= listed[1] else ["designs/hj_slice.json"]; \
	  [print(f"{design}: \"files\" differs from $(BENCH_LISTS); run make design-files") for design in stale]; \
	  sys.exit(1 if stale else 0)' $(BENCH_LISTS)

# The kit's clock gate model is built on primitives with timing checks, which
# Verilator does not run, so the bench uses a behavioural one of the same name.
$(BENCH_DIR)/kit_cells.sv: tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enabled;' \
	  '  always_latch if (!CLK) enabled = ENA | SE;' \
	  '  assign GCLK = CLK & enabled;' \
	  'endmodule' > $@

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_DIR)/kit_cells.sv $(BENCH_DESIGN) $(BENCH_LISTS) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --top-module hj_gather_tb --Mdir $(BENCH_DIR)/obj -o bench -j $(BENCH_THREADS) \
	  --x-initial unique --x-assign unique \
	  $(BENCH_RTL) $(BENCH_DIR)/kit_cells.sv $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# A run passes when its last line is BENCH PASS and it printed no failure
.PHONY: bench
bench: bench-files $(BENCH_DIR)/obj/bench
	@python3 -c 'import json; [print(run) for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@[ -s $(BENCH_DIR)/runs.txt ] || { echo "bench: $(BENCH_DESIGN) lists no runs"; exit 1; }
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 600 $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^FIGURE \|^- \|^SIGNOFF \|^ *$$' $$log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-30s %s  cycles %-7s %6.2f s  %s\n' "$$name" $$verdict "$${cycles:--}" $$seconds \
	    "$$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $$log)"; \
	  grep '^FIGURE ' $$log | grep -v 'FIGURE cycles' | sed 's/^/    /'; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$failed failed"; \
	[ $$failed -eq 0 ]
