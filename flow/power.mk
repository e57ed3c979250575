# Switching activity of the bench's workload for power reports: make power-activity

ACTIVITY_DIR := build/activity
ACTIVITY_THREADS := 4

# Activity
# A trace build of its own, so that the bench's binary is untouched. The
# dump covers 2,000 core cycles of the workload's first throughput window,
# from its 256th row on.
ACTIVITY_SKIP_ROWS ?= 256
ACTIVITY_CYCLES ?= 2000
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd

$(ACTIVITY_DIR)/obj/activity: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_DIR)/kit_cells.sv \
    tb/hj_activity_tb.sv tb/activity.vlt $(BENCH_DESIGN) flow/power.mk
	@mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --top-module hj_activity_tb --Mdir $(ACTIVITY_DIR)/obj -o activity -j $(ACTIVITY_THREADS) \
	  --x-initial unique --x-assign unique --trace --trace-max-width 4096 --trace-max-array 512 \
	  tb/activity.vlt $(BENCH_RTL) $(BENCH_DIR)/kit_cells.sv $(BENCH_MODELS) $(BENCH_TB) tb/hj_activity_tb.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(ACTIVITY_DIR)/build.log; echo "activity build failed, see $(ACTIVITY_DIR)/build.log"; exit 1; }
	touch $@

.PHONY: power-activity
power-activity: $(ACTIVITY_VCD)
$(ACTIVITY_VCD): $(ACTIVITY_DIR)/obj/activity
	rm -f $@
	$(ACTIVITY_DIR)/obj/activity +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  +dump_file=$@ +skip_rows=$(ACTIVITY_SKIP_ROWS) +dump_cycles=$(ACTIVITY_CYCLES) \
	  > $(ACTIVITY_DIR)/run.log 2>&1 < /dev/null \
	  && grep -q "^ACTIVITY PASS" $(ACTIVITY_DIR)/run.log \
	  || { rm -f $@; grep -m3 "FAIL\|%Error\|%Fatal" $(ACTIVITY_DIR)/run.log; echo "activity run failed"; exit 1; }
	grep "^ACTIVITY" $(ACTIVITY_DIR)/run.log
	ls -l $@

