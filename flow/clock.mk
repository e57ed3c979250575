# Clock H-tree of the top level, built on the placed top

HTREE_IN ?= build/top/place.odb
HTREE_ODB ?= build/top/htree.odb
HTREE_DIR ?= build/htree
HTREE_SLICE_LEF ?= build/slice/hj_slice.lef
HTREE_SLICE_LIB_SLOW ?= build/slice/hj_slice_slow.lib
HTREE_SLICE_LIB_FAST ?= build/slice/hj_slice_fast.lib
HTREE_SDC ?= constraints/hj_gather_func.sdc
HTREE_FLOW := flow/clock/htree.tcl flow/clock/wires.tcl flow/clock/picture.tcl flow/clock/tap_report.tcl \
  flow/common/platform.tcl flow/common/openroad.tcl flow/top/setup.tcl
HTREE_ENV = THREADS=4 DESIGN=hj_gather SLICE_LEF=$(HTREE_SLICE_LEF) TOP_SDC=$(HTREE_SDC)
HTREE_OPENROAD := openroad -no_init -no_splash -exit

# The tree's stamp is kept apart for each set of slice views, so that a make
# run with other views does not clobber it
HTREE_VIEWS_TAG := $(shell printf '%s' '$(HTREE_SLICE_LIB_SLOW) $(HTREE_SLICE_LIB_FAST)' | sha256sum | cut -c1-8)

# $(call htree_build,IN,OUT_ODB,DIR,EXTRA_ENV) builds the tree
htree_build = mkdir -p $(3) && $(HTREE_ENV) BUILD_DIR=$(3) SLICE_LIB_SLOW=$(HTREE_SLICE_LIB_SLOW) \
  IN_ODB=$(1) OUT_ODB=$(2) OUT_SPEF=$(basename $(2)).spef $(4) \
  $(HTREE_OPENROAD) -log $(3)/htree.log flow/clock/htree.tcl

# $(call htree_taps,ODB,DIR) measures the taps at both corners and judges them
htree_taps = $(HTREE_ENV) BUILD_DIR=$(2) REPORT_DIR=$(2) IN_ODB=$(1) IN_SPEF=$(basename $(1)).spef \
    CORNER=slow SLICE_LIB=$(HTREE_SLICE_LIB_SLOW) $(HTREE_OPENROAD) -log $(2)/taps_slow.log flow/clock/tap_report.tcl && \
  $(HTREE_ENV) BUILD_DIR=$(2) REPORT_DIR=$(2) IN_ODB=$(1) IN_SPEF=$(basename $(1)).spef \
    CORNER=fast SLICE_LIB=$(HTREE_SLICE_LIB_FAST) $(HTREE_OPENROAD) -log $(2)/taps_fast.log flow/clock/tap_report.tcl && \
  REPORT_DIR=$(2) tclsh flow/clock/tap_report.tcl

.PHONY: top-htree htree-test

top-htree: $(HTREE_ODB)
$(HTREE_ODB): $(HTREE_IN) $(HTREE_SLICE_LIB_SLOW) $(HTREE_SLICE_LIB_FAST) $(call content,top_htree-$(HTREE_VIEWS_TAG),$(HTREE_FLOW) $(HTREE_SDC))
	rm -f $(HTREE_DIR)/tap_report.txt $(HTREE_DIR)/taps_*.txt
	$(call htree_build,$(HTREE_IN),$(basename $@).tmp.odb,$(HTREE_DIR))
	mv $(basename $@).tmp.spef $(basename $@).spef
	mv $(basename $@).tmp.png $(basename $@).png
	mv $(basename $@).tmp.odb $@
	$(call htree_taps,$@,$(HTREE_DIR)) || { mv $@ $@.failed; exit 1; }

# The tap report must fail a tree whose pair 2 branch is 120 um longer
htree-test: $(HTREE_IN)
	rm -rf $(HTREE_DIR)/test
	$(call htree_build,$(HTREE_IN),$(HTREE_DIR)/test/htree.odb,$(HTREE_DIR)/test,UNBALANCED_PAIR=2 UNBALANCED_LENGTH=120)
	if $(call htree_taps,$(HTREE_DIR)/test/htree.odb,$(HTREE_DIR)/test) > $(HTREE_DIR)/test/report.log 2>&1; then \
	  cat $(HTREE_DIR)/test/report.log; echo "htree-test: the tap report passed an unbalanced tree"; exit 1; \
	fi
	cat $(HTREE_DIR)/test/tap_report.txt
	grep -q "^verdict: FAIL (spread" $(HTREE_DIR)/test/tap_report.txt
	echo "htree-test: the tap report failed the unbalanced tree"

# Tap report on the routed top, each corner on its own extracted SPEF
HTREE_ROUTED_DIR ?= $(HTREE_DIR)/routed
.PHONY: htree-routed-taps
htree-routed-taps: build/top/hj_gather.v
	rm -rf $(HTREE_ROUTED_DIR)
	mkdir -p $(HTREE_ROUTED_DIR)
	for corner in slow fast; do \
	  $(HTREE_ENV) BUILD_DIR=$(HTREE_ROUTED_DIR) REPORT_DIR=$(HTREE_ROUTED_DIR) IN_ODB=build/top/$(TOP_FINAL_STAGE).odb \
	    IN_SPEF=build/top/hj_gather_$$corner.spef CORNER=$$corner \
	    SLICE_LIB=$$( [ $$corner = slow ] && echo $(HTREE_SLICE_LIB_SLOW) || echo $(HTREE_SLICE_LIB_FAST) ) \
	    $(HTREE_OPENROAD) -log $(HTREE_ROUTED_DIR)/taps_$$corner.log flow/clock/tap_report.tcl || exit 1; \
	done
	REPORT_DIR=$(HTREE_ROUTED_DIR) tclsh flow/clock/tap_report.tcl
