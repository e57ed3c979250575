# Slice (hj_slice): synthesis to GDS, abstract and views

# Every tool runs on four threads, detailed routing on eight. Results repeat
# only at the same thread count.
THREADS := 4
ROUTE_THREADS := 8

SLICE_DIR ?= build/slice
SLICE_STAMP := $(notdir $(SLICE_DIR))
SLICE_FILES ?= rtl/slice/files.f
SLICE_SDC ?= constraints/hj_slice_func.sdc
SLICE_RTL := rtl/hj_pkg.sv $(SLICE_FILES) $(shell sed -e 's@//.*@@' -e 's/#.*//' $(SLICE_FILES) 2>/dev/null)
SLICE_COMMON := flow/common/platform.tcl flow/common/openroad.tcl

# The abstract, the timing views, the netlist and the GDS come from the
# database after the ECO stage. Any earlier stage (pdn, place, cts, route)
# can be named for the abstract and views, to let the top start before the
# slice is finished.
SLICE_FINAL_STAGE ?= eco
SLICE_ABSTRACT_STAGE ?= $(SLICE_FINAL_STAGE)
SLICE_VIEW_STAGE ?= $(SLICE_FINAL_STAGE)

SLICE_OPENROAD = env BUILD_DIR=$(SLICE_DIR) DESIGN=hj_slice THREADS=$(THREADS) SDC=$(SLICE_SDC) \
  openroad -no_init -no_splash -exit -threads $(THREADS)
SLICE_ROUTE_OPENROAD = env BUILD_DIR=$(SLICE_DIR) DESIGN=hj_slice THREADS=$(ROUTE_THREADS) SDC=$(SLICE_SDC) \
  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# Runs a tool with its log under build/slice/logs, and shows the log's end
# if the tool fails.
slice_log = $(SLICE_DIR)/logs/$(1).log
slice_run = mkdir -p $(SLICE_DIR)/logs && \
  { /usr/bin/time -f "$(1): %e s" $(2) > $(call slice_log,$(1)) 2>&1 \
    || { tail -30 $(call slice_log,$(1)); false; } } && tail -1 $(call slice_log,$(1))

.PHONY: slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-cts slice-grt slice-route slice-eco \
  slice-finish slice-gds slice-abstract slice-views slice-typical
slice-synth: $(SLICE_DIR)/synth/netlist.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-gpl: $(SLICE_DIR)/gpl.odb
slice-place: $(SLICE_DIR)/place.odb
slice-cts: $(SLICE_DIR)/cts.odb
slice-grt: $(SLICE_DIR)/grt.odb
slice-route: $(SLICE_DIR)/route.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-finish: $(SLICE_DIR)/hj_slice.v
slice-gds: $(SLICE_DIR)/hj_slice.gds
slice-abstract: $(SLICE_DIR)/hj_slice.lef
slice-views: $(SLICE_DIR)/hj_slice_slow.lib $(SLICE_DIR)/hj_slice_fast.lib $(SLICE_DIR)/hj_slice_typical.lib
slice-typical: $(SLICE_DIR)/hj_slice_typical.lib

$(SLICE_DIR)/synth/netlist.v: $(call content,$(SLICE_STAMP)-synth,$(SLICE_RTL) flow/synth.tcl flow/common/platform.tcl)
	$(call slice_run,synth,env TMPDIR=/tmp SYNTH_TOP=hj_slice SYNTH_FILES="rtl/hj_pkg.sv $(SLICE_FILES)" \
	  SYNTH_DIR=$(SLICE_DIR)/synth SYNTH_LIB_DIR=build/synth/lib SYNTH_PERIOD_PS=937.5 \
	  yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ .*cells$$" $(SLICE_DIR)/synth/stat.txt

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/synth/netlist.v \
  $(call content,$(SLICE_STAMP)-floorplan,flow/slice/floorplan.tcl flow/slice/scan_swap.tcl $(SLICE_COMMON))
	$(call slice_run,floorplan,env NETLIST=$(SLICE_DIR)/synth/netlist.v $(SLICE_OPENROAD) flow/slice/floorplan.tcl)

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/floorplan.odb $(call content,$(SLICE_STAMP)-pdn,flow/slice/pdn.tcl $(SLICE_COMMON))
	$(call slice_run,pdn,$(SLICE_OPENROAD) flow/slice/pdn.tcl)

# A database that fails the checks is kept aside for inspection
$(SLICE_DIR)/gpl.odb: $(SLICE_DIR)/pdn.odb \
  $(call content,$(SLICE_STAMP)-gpl,flow/slice/gpl.tcl flow/slice/scan_stitch.tcl flow/slice/check.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,gpl,$(SLICE_OPENROAD) flow/slice/gpl.tcl) || { mv -f $@ $(SLICE_DIR)/gpl-failed.odb; exit 1; }

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/gpl.odb \
  $(call content,$(SLICE_STAMP)-place,flow/slice/place.tcl flow/slice/picture.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,place,$(SLICE_OPENROAD) flow/slice/place.tcl)

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/place.odb \
  $(call content,$(SLICE_STAMP)-cts,flow/slice/cts.tcl flow/slice/clock_balance.tcl flow/slice/scan_stitch.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,cts,$(SLICE_OPENROAD) flow/slice/cts.tcl)

$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/cts.odb \
  $(call content,$(SLICE_STAMP)-grt,flow/slice/grt.tcl flow/slice/clock_balance.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,grt,$(SLICE_OPENROAD) flow/slice/grt.tcl)

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/grt.odb $(call content,$(SLICE_STAMP)-route,flow/slice/route.tcl flow/common/cut_guard.tcl $(SLICE_COMMON))
	$(call slice_run,route,$(SLICE_ROUTE_OPENROAD) flow/slice/route.tcl)

# Slew, setup and hold repair on the routed database, then the whole slice
# routed again on its guides
$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/route.odb $(call content,$(SLICE_STAMP)-eco,flow/slice/eco.tcl flow/common/cut_guard.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,eco,$(SLICE_ROUTE_OPENROAD) flow/slice/eco.tcl)
	@grep -E "^eco" $(call slice_log,eco)

# Extraction, routed timing, SPEF for each corner and the netlist, from the
# final database
$(SLICE_DIR)/hj_slice.v: $(SLICE_DIR)/$(SLICE_FINAL_STAGE).odb \
  $(call content,$(SLICE_STAMP)-finish-$(SLICE_FINAL_STAGE),flow/slice/finish.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,finish,env FINAL_STAGE=$(SLICE_FINAL_STAGE) $(SLICE_OPENROAD) flow/slice/finish.tcl)
	@grep -E "^(routed|clock tree|hold buffers|vt )" $(call slice_log,finish)

$(SLICE_DIR)/hj_slice.gds: $(SLICE_DIR)/$(SLICE_FINAL_STAGE).odb flow/slice/gds.py
	$(call slice_run,gds,klayout -zz -r flow/slice/gds.py -rd design=hj_slice \
	  -rd def_file=$(SLICE_DIR)/$(SLICE_FINAL_STAGE).def -rd out_file=$@)

$(SLICE_DIR)/hj_slice.lef: $(SLICE_DIR)/$(SLICE_ABSTRACT_STAGE).odb \
  $(call content,$(SLICE_STAMP)-abstract-$(SLICE_ABSTRACT_STAGE),flow/slice/abstract.tcl $(SLICE_COMMON))
	$(call slice_run,abstract,env ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) $(SLICE_OPENROAD) flow/slice/abstract.tcl)

# Routed views read the extracted parasitics, which the netlist's stage writes
SLICE_VIEW_INPUTS := $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(if $(filter route eco,$(SLICE_VIEW_STAGE)),$(SLICE_DIR)/hj_slice.v)
$(SLICE_DIR)/hj_slice_%.lib: $(SLICE_VIEW_INPUTS) \
  $(call content,$(SLICE_STAMP)-views-$(SLICE_VIEW_STAGE),flow/slice/views.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,views_$*,env CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) $(SLICE_OPENROAD) flow/slice/views.tcl)

# Scan shift through every chain of the routed netlist, with the kit's cell
# models. The second target cuts the first scan input of a copy, and the
# simulation of that copy against the good chains must fail.
SLICE_SCAN_DIR := build/slice_scan
.PHONY: scan-sim-slice scan-sim-slice-cut
scan-sim-slice: $(SLICE_DIR)/hj_slice.v
	tclsh scripts/scan_shift_sim.tcl hj_slice $< $(SLICE_SCAN_DIR)

scan-sim-slice-cut: scan-sim-slice
	mkdir -p $(SLICE_SCAN_DIR)/cut
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'\''b0)/' $(SLICE_DIR)/hj_slice.v > $(SLICE_SCAN_DIR)/cut/hj_slice.v
	! tclsh scripts/scan_shift_sim.tcl hj_slice $(SLICE_SCAN_DIR)/cut/hj_slice.v $(SLICE_SCAN_DIR)/cut \
	  $(SLICE_SCAN_DIR)/chains.txt
