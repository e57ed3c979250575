# Power of both levels at TT and SS from the bench's workload activity: make power-activity, make power

POWER_DIR := build/power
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

# Power
# Both levels at TT and SS from the routed netlists and extractions under
# POWER_BUILD, which can name another build's results. There is no TT
# extraction, so TT reads the SS SPEF. The slice takes its activity from
# u_slice0, and the top is flat, with the slice netlist and SPEF in all eight
# slice instances and each instance's own activity.
POWER_BUILD ?= build
POWER_SLICE_NETLIST := $(POWER_BUILD)/slice/hj_slice.v
POWER_SLICE_SPEF := $(POWER_BUILD)/slice/hj_slice_slow.spef
POWER_TOP_NETLIST := $(POWER_BUILD)/top/hj_gather.v
POWER_TOP_SPEF := $(POWER_BUILD)/top/hj_gather_slow.spef
POWER_SLICE_SCOPE := hj_activity_tb.bench.dut.u_slice0
POWER_TOP_SCOPE := hj_activity_tb.bench.dut
POWER_SRAM_MW := 5
POWER_STA := sta -no_init -no_splash -exit -threads 4
POWER_SESSIONS := slice_typical slice_slow top_typical top_slow

.PHONY: power $(addprefix power-,$(POWER_SESSIONS))

$(POWER_DIR)/slice_activity.txt: $(ACTIVITY_VCD) scripts/vcd_activity.py
	@mkdir -p $(POWER_DIR)
	python3 scripts/vcd_activity.py --vcd $(ACTIVITY_VCD) --scope $(POWER_SLICE_SCOPE) \
	  --netlist $(POWER_SLICE_NETLIST) --out $@ > $(POWER_DIR)/slice_activity.log \
	  || { cat $(POWER_DIR)/slice_activity.log; rm -f $@; exit 1; }

$(POWER_DIR)/top_activity.txt: $(ACTIVITY_VCD) scripts/vcd_activity.py
	@mkdir -p $(POWER_DIR)
	python3 scripts/vcd_activity.py --vcd $(ACTIVITY_VCD) --scope $(POWER_TOP_SCOPE) \
	  --netlist $(POWER_TOP_NETLIST) --block hj_slice=$(POWER_SLICE_NETLIST) --out $@ > $(POWER_DIR)/top_activity.log \
	  || { cat $(POWER_DIR)/top_activity.log; rm -f $@; exit 1; }

# The activity files are made again on every run, since the netlists they
# map to can come from another build
$(addprefix power-,$(POWER_SESSIONS)): power-%:
	rm -rf $(POWER_DIR)/$* $(POWER_DIR)/$(word 1,$(subst _, ,$*))_activity.txt
	$(MAKE) --no-print-directory $(POWER_DIR)/$(word 1,$(subst _, ,$*))_activity.txt
	POWER_LEVEL=$(word 1,$(subst _, ,$*)) POWER_CORNER=$(word 2,$(subst _, ,$*)) POWER_OUT=$(POWER_DIR)/$* \
	  POWER_NETLIST=$(if $(filter slice_%,$*),$(POWER_SLICE_NETLIST),$(POWER_TOP_NETLIST)) \
	  POWER_SPEF=$(if $(filter slice_%,$*),$(POWER_SLICE_SPEF),$(POWER_TOP_SPEF)) \
	  POWER_SLICE_NETLIST=$(POWER_SLICE_NETLIST) POWER_SLICE_SPEF=$(POWER_SLICE_SPEF) \
	  POWER_ACTIVITY=$(POWER_DIR)/$(word 1,$(subst _, ,$*))_activity.txt POWER_SRAM_MW=$(POWER_SRAM_MW) \
	  /usr/bin/time -f "power: %e s, %M kB" $(POWER_STA) scripts/power_report.tcl > $(POWER_DIR)/$*.log 2>&1 \
	  || { grep -v "^Warning" $(POWER_DIR)/$*.log | tail -5; exit 1; }
	grep -E "power: (total_|macro_total|sram_budget|drivers_annotated|dropped_switching|[0-9.]+ s)" $(POWER_DIR)/$*.log

# Every session's figures in one file, each name led by its session
power: $(ACTIVITY_VCD)
	rm -f $(POWER_DIR)/summary.txt
	for session in $(POWER_SESSIONS); do \
	  $(MAKE) --no-print-directory power-$$session || exit 1; \
	  sed "s/^/$${session}_/" $(POWER_DIR)/$$session/summary.txt >> $(POWER_DIR)/summary.txt; \
	  sed -n "s/^power: \([0-9.]*\) s, \([0-9]*\) kB/$${session}_seconds \1\n$${session}_peak_kb \2/p" \
	    $(POWER_DIR)/$$session.log >> $(POWER_DIR)/summary.txt; \
	done
	for level in slice top; do \
	  sed -n "s/^activity /$${level}_activity_/p" $(POWER_DIR)/$${level}_activity.log >> $(POWER_DIR)/summary.txt; \
	done
	echo "power: figures in $(POWER_DIR)/summary.txt"
