# Slice (hj_slice): synthesis, floorplan, grid, placement, abstract and views

# Every tool runs on four threads, and make should start at most two tools
# at once (make -j2), since the machine is shared.
THREADS := 4

SLICE_DIR ?= build/slice
SLICE_STAMP := $(notdir $(SLICE_DIR))
SLICE_FILES ?= rtl/slice/files.f
SLICE_SDC ?= constraints/hj_slice_func.sdc
SLICE_RTL := rtl/hj_pkg.sv $(SLICE_FILES) $(shell sed -e 's@//.*@@' -e 's/#.*//' $(SLICE_FILES) 2>/dev/null)
SLICE_COMMON := flow/common/platform.tcl flow/common/openroad.tcl

# The abstract comes from the grid until the slice is placed
SLICE_ABSTRACT_STAGE ?= pdn

SLICE_OPENROAD = env BUILD_DIR=$(SLICE_DIR) DESIGN=hj_slice THREADS=$(THREADS) SDC=$(SLICE_SDC) \
  openroad -no_init -no_splash -exit -threads $(THREADS)

# Runs a tool with its log under build/slice/logs, and shows the log's end
# if the tool fails.
slice_log = $(SLICE_DIR)/logs/$(1).log
slice_run = mkdir -p $(SLICE_DIR)/logs && \
  { /usr/bin/time -f "$(1): %e s" $(2) > $(call slice_log,$(1)) 2>&1 \
    || { tail -30 $(call slice_log,$(1)); false; } } && tail -1 $(call slice_log,$(1))

.PHONY: slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-abstract slice-views
slice-synth: $(SLICE_DIR)/synth/netlist.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-gpl: $(SLICE_DIR)/gpl.odb
slice-place: $(SLICE_DIR)/place.odb
slice-abstract: $(SLICE_DIR)/hj_slice.lef
slice-views: $(SLICE_DIR)/hj_slice_slow.lib $(SLICE_DIR)/hj_slice_fast.lib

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

$(SLICE_DIR)/hj_slice.lef: $(SLICE_DIR)/$(SLICE_ABSTRACT_STAGE).odb \
  $(call content,$(SLICE_STAMP)-abstract-$(SLICE_ABSTRACT_STAGE),flow/slice/abstract.tcl $(SLICE_COMMON))
	$(call slice_run,abstract,env ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) $(SLICE_OPENROAD) flow/slice/abstract.tcl)

$(SLICE_DIR)/hj_slice_%.lib: $(SLICE_DIR)/place.odb \
  $(call content,$(SLICE_STAMP)-views,flow/slice/views.tcl $(SLICE_SDC) $(SLICE_COMMON))
	$(call slice_run,views_$*,env CORNER=$* VIEW_STAGE=place $(SLICE_OPENROAD) flow/slice/views.tcl)
