# Top level hj_gather: the spine around eight placed slice abstracts

TOP_DIR := build/top
TOP_THREADS := 8
TOP_SDC := constraints/hj_gather_func.sdc
TOP_SHIFT_SDC := constraints/hj_gather_shift.sdc
SLICE_LEF ?= build/slice/hj_slice.lef
SLICE_LIB_SLOW ?= build/slice/hj_slice_slow.lib

# Floorplan settings (um). The die is the specification's outline, and the
# register band is centred on the clock root at mid-height. With a channel of
# 11.52 um the pairs stand 201.6 um apart, exactly 20 pitches of the M6 joins,
# so every slice sees its joins at the same heights.
TOP_DIE_WIDTH := 295
TOP_DIE_HEIGHT := 860
TOP_CHANNEL := 11.52
TOP_FLOP_BAND := 400
TOP_HCLK_BAND := 40
TOP_HCLK_GROUPS := u_ahb_regs.* u_fabric_reset_sync.*

# Placement density. At 0.68 the middle of the band filled to 80% once the
# tree and repair buffers were in, and the detailed router left 36,270
# markers on M2 and M3 after its first pass (run top_route). At 0.50 the
# placer spreads the spine evenly over the band at about 40%.
TOP_PLACE_DENSITY := 0.50

TOP_RTL := rtl/spine/files.f rtl/slice/files.f
TOP_RTL_FILES = $(shell cat $(TOP_RTL) 2>/dev/null)
TOP_FLOW := flow/common/platform.tcl flow/common/openroad.tcl flow/top/setup.tcl
TOP_ENV = THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_DIR) DESIGN=hj_gather SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) TOP_SDC=$(TOP_SDC)
OPENROAD_BATCH := openroad -no_init -no_splash -exit

# Like content, but over a list of make settings, so that a stage reruns when
# one of its settings changes and not on every edit of this file
top_settings = $(shell mkdir -p build/stamps; \
  stamp=build/stamps/$(1).sha; \
  hash=$$(printf '%s' '$(2)' | sha256sum | cut -c1-64); \
  [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ] || echo $$hash > $$stamp; \
  echo $$stamp)

.PHONY: top-synth top-floorplan top-place top-timing-slice-view top-signoff-early check-floorplan check-floorplan-test

# Synthesis. The release OR of pairs 1 and 2 and the port registers of each
# pair are synthesized on their own and stay modules of the netlist. No gate
# then mixes the rows of two pairs, the four copies of the port registers
# are not merged into one, and the floorplan can find both by name.
TOP_LEAVES := hj_release_pair hj_pair_ports
TOP_SYNTH_ENV := SYNTH_LIB_DIR=build/lib SYNTH_PERIOD_PS=937.5 TMPDIR=/tmp

top-synth: $(TOP_DIR)/synth/netlist.v
$(TOP_DIR)/synth/netlist.v: $(call content,top_synth,$(TOP_RTL) $(TOP_RTL_FILES) flow/synth.tcl flow/common/platform.tcl)
	mkdir -p $(TOP_DIR)/synth/spine
	$(TOP_SYNTH_ENV) SYNTH_TOP=hj_gather SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="hj_slice $(TOP_LEAVES)" \
	  SYNTH_DIR=$(TOP_DIR)/synth/spine yosys -q -l $(TOP_DIR)/synth/spine/yosys.log -c flow/synth.tcl
	for leaf in $(TOP_LEAVES); do \
	  mkdir -p $(TOP_DIR)/synth/$$leaf; \
	  $(TOP_SYNTH_ENV) SYNTH_TOP=$$leaf SYNTH_FILES="rtl/hj_pkg.sv rtl/spine/hj_spine_pkg.sv rtl/spine/$$leaf.sv" \
	    SYNTH_DIR=$(TOP_DIR)/synth/$$leaf yosys -q -l $(TOP_DIR)/synth/$$leaf/yosys.log -c flow/synth.tcl || exit 1; \
	done
	cat $(TOP_DIR)/synth/spine/netlist.v $(foreach leaf,$(TOP_LEAVES),$(TOP_DIR)/synth/$(leaf)/netlist.v) > $@.part
	mv $@.part $@

# Floorplan and power grid
top-floorplan: $(TOP_DIR)/pdn.odb
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/netlist.v $(SLICE_LEF) \
    $(call content,top_floorplan,flow/top/floorplan.tcl flow/top/grid.tcl flow/top/scan_swap.tcl $(TOP_FLOW) $(TOP_SDC)) \
    $(call top_settings,top_floorplan_settings,$(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT) $(TOP_CHANNEL) $(TOP_FLOP_BAND) $(TOP_HCLK_BAND) $(TOP_HCLK_GROUPS))
	$(TOP_ENV) TOP_NETLIST=$(TOP_DIR)/synth/netlist.v OUT_ODB=$@ \
	  DIE_WIDTH=$(TOP_DIE_WIDTH) DIE_HEIGHT=$(TOP_DIE_HEIGHT) CHANNEL=$(TOP_CHANNEL) \
	  FLOP_BAND=$(TOP_FLOP_BAND) HCLK_BAND=$(TOP_HCLK_BAND) HCLK_GROUPS="$(TOP_HCLK_GROUPS)" \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/floorplan.log flow/top/floorplan.tcl
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(call content,top_pdn,flow/top/pdn.tcl flow/top/joins.tcl flow/top/grid.tcl $(TOP_FLOW))
	$(TOP_ENV) IN_ODB=$< OUT_ODB=$@ $(OPENROAD_BATCH) -log $(TOP_DIR)/pdn.log flow/top/pdn.tcl

# Budget view of the slice. The top is placed and repaired against the
# slice port budgets (500 ps each way), so that it holds its side of them
# whatever the slice view says about its own side.
TOP_SLICE_BUDGET := $(TOP_DIR)/hj_slice_budget.lib
$(TOP_SLICE_BUDGET): $(SLICE_LIB_SLOW) flow/top/budget_view.py
	mkdir -p $(TOP_DIR)
	python3 flow/top/budget_view.py $< $@ 937.5 500

# Placement, repair and reports
top-place: $(TOP_DIR)/place.odb
$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb $(TOP_SLICE_BUDGET) \
    $(call content,top_place,flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/picture.tcl $(TOP_FLOW) $(TOP_SDC)) \
    $(call top_settings,top_place_settings,$(TOP_PLACE_DENSITY))
	$(TOP_ENV) SLICE_LIB_SLOW=$(TOP_SLICE_BUDGET) IN_ODB=$< OUT_ODB=$@ PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/place.log flow/top/place.tcl

# The placed top timed with the slice's own slow view
top-timing-slice-view: $(TOP_DIR)/place.odb
	$(TOP_ENV) IN_ODB=$< REPORT=$(TOP_DIR)/reports/slice_view.txt \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/slice_view.log flow/top/timing.tcl

# Early sign-off on the placed database. Until the slice build writes a
# typical view, pass one in TOP_SIGNOFF_ARGS (-D slice_typical=FILE).
TOP_SIGNOFF_ARGS ?=
top-signoff-early: $(TOP_DIR)/place.odb
	signoff run signoff/hj_gather.toml --early $< --out $(TOP_DIR)/signoff_early $(TOP_SIGNOFF_ARGS)

# Floorplan and scan targets of both levels
check-floorplan: $(TOP_DIR)/place.odb
	CHECK_LEVEL=top CHECK_ODB=$(TOP_DIR)/place.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl
	CHECK_LEVEL=slice CHECK_ODB=build/slice/place.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl

# The check must fail on a slice turned the wrong way
check-floorplan-test: $(TOP_DIR)/place.odb
	mkdir -p $(TOP_DIR)/check_test
	IN_ODB=$(TOP_DIR)/place.odb OUT_ODB=$(TOP_DIR)/check_test/turned.odb \
	  $(OPENROAD_BATCH) tests/cases/turn_slice.tcl
	if CHECK_LEVEL=top CHECK_ODB=$(TOP_DIR)/check_test/turned.odb $(OPENROAD_BATCH) \
	    scripts/check_floorplan.tcl > $(TOP_DIR)/check_test/check.log 2>&1; then \
	  echo "check-floorplan-test: the check passed a turned slice"; exit 1; \
	fi
	grep -q "^FAIL orientation" $(TOP_DIR)/check_test/check.log
	echo "check-floorplan-test: the check failed the turned slice"

# Back end: spine clock tree, repair, global and detailed route, finish, GDS.
# The slice's views, abstract and GDS are variables, so that the routed
# slice can replace a snapshot under the same names.
SLICE_LIB_FAST ?= build/slice/hj_slice_fast.lib
SLICE_GDS ?= build/slice/hj_slice.gds
HTREE_ODB ?= build/top/htree.odb
TOP_BACK_FLOW := $(TOP_FLOW) flow/top/corners.tcl

# Stamps of the stages that read the slice views are kept apart for each set
# of view files, so that a make run with other views does not clobber them
TOP_VIEWS_TAG := $(shell printf '%s' '$(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)' | sha256sum | cut -c1-8)
TOP_BACK_ENV = $(TOP_ENV) SLICE_LIB_FAST=$(SLICE_LIB_FAST)

# Hold margin over the SDC's uncertainty, for the small gap between the
# slice views and flat timing at sign-off (ps). A margin of 30 ps found
# 10,025 endpoints short at the clock tree stage and ran out of buffers
# (RSZ-0060).
TOP_HOLD_MARGIN := 5

# Detailed routing runs to its end (the router's 64 passes at most, and it
# stops early with no marker left). The thread count is pinned, since a
# route repeats exactly only at the same count.
TOP_ROUTE_THREADS := 14
TOP_ROUTE_ITERATIONS := 64

.PHONY: top-cts top-grt top-route top-finish top-gds top-gds-flat top-gds-flat-test top-route-picture

# Spine and hclk trees below the H-tree taps, then repair at both corners
top-cts: $(TOP_DIR)/cts.odb
$(TOP_DIR)/cts_tree.odb: $(HTREE_ODB) $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    $(call content,top_cts_tree-$(TOP_VIEWS_TAG),flow/top/cts.tcl flow/top/scan_leaf.tcl $(TOP_BACK_FLOW) $(TOP_SDC))
	$(TOP_BACK_ENV) IN_ODB=$< OUT_ODB=$@ $(OPENROAD_BATCH) -log $(TOP_DIR)/cts_tree.log flow/top/cts.tcl
	@grep -E "^cts:" $(TOP_DIR)/cts_tree.log
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts_tree.odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    $(call content,top_cts_repair-$(TOP_VIEWS_TAG),flow/top/cts_repair.tcl flow/top/column.tcl $(TOP_BACK_FLOW) $(TOP_SDC)) \
    $(call top_settings,top_cts_settings,$(TOP_HOLD_MARGIN))
	$(TOP_BACK_ENV) IN_ODB=$< OUT_ODB=$@ HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/cts_repair.log flow/top/cts_repair.tcl
	@grep -E "^(clock tree|hold buffers|insertion|vt )" $(TOP_DIR)/cts_repair.log

# Global route, which also writes the guides
top-grt: $(TOP_DIR)/grt.odb
$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    $(call content,top_grt-$(TOP_VIEWS_TAG),flow/top/grt.tcl flow/top/held_nets.tcl flow/top/column.tcl $(TOP_BACK_FLOW) $(TOP_SDC)) \
    $(call top_settings,top_grt_settings,$(TOP_HOLD_MARGIN))
	$(TOP_BACK_ENV) IN_ODB=$< OUT_ODB=$@ HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/grt.log flow/top/grt.tcl
	@grep -E "^(global route|held nets)" $(TOP_DIR)/grt.log

# Detailed route, fill, database and DEF
top-route: $(TOP_DIR)/route.odb
$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb \
    $(call content,top_route,flow/top/route.tcl flow/top/held_nets.tcl $(TOP_FLOW)) \
    $(call top_settings,top_route_settings,$(TOP_ROUTE_ITERATIONS))
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) IN_ODB=$< IN_GUIDES=$(TOP_DIR)/grt.guide OUT_ODB=$@ \
	  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(OPENROAD_BATCH) -log $(TOP_DIR)/route.log flow/top/route.tcl
	@grep -E "^(route|held nets):" $(TOP_DIR)/route.log

# Slew, setup and hold repair on the routed database, then every net but
# the H-tree's routed again on its guides
.PHONY: top-eco
top-eco: $(TOP_DIR)/eco.odb
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    $(call content,top_eco-$(TOP_VIEWS_TAG),flow/top/eco.tcl flow/top/held_nets.tcl flow/top/column.tcl $(TOP_BACK_FLOW) $(TOP_SDC)) \
    $(call top_settings,top_eco_settings,$(TOP_HOLD_MARGIN) $(TOP_ROUTE_ITERATIONS))
	$(TOP_BACK_ENV) THREADS=$(TOP_ROUTE_THREADS) IN_ODB=$< IN_GUIDES=$(TOP_DIR)/grt.guide OUT_ODB=$@ \
	  HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/eco.log flow/top/eco.tcl
	@grep -E "^(eco|held nets)" $(TOP_DIR)/eco.log

# Hold ECO by threshold swap on the ECO's database: the launching cell of
# each short hold path moves to a slower flavour where setup allows.
# Flavours share footprint and pins, so nothing moves and no wire changes.
# Its database is the one that finish, the GDS and sign-off read.
# TOP_REPAIR_STAGE=route runs it on the routed database and leaves the ECO
# stage out.
TOP_REPAIR_STAGE ?= eco
TOP_FINAL_STAGE ?= swap
.PHONY: top-swap
top-swap: $(TOP_DIR)/swap.odb
$(TOP_DIR)/swap.odb: $(TOP_DIR)/$(TOP_REPAIR_STAGE).odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    $(call content,top_swap-$(TOP_REPAIR_STAGE)-$(TOP_VIEWS_TAG),flow/top/hold_swap.tcl flow/top/extract.tcl $(TOP_BACK_FLOW) $(TOP_SDC)) \
    $(call top_settings,top_swap_settings,$(TOP_HOLD_MARGIN))
	$(TOP_ENV) IN_ODB=$< SPEF=$(TOP_DIR)/swap_input.spef \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/swap_extract.log flow/top/extract.tcl
	$(TOP_BACK_ENV) IN_ODB=$< OUT_ODB=$@ HOLD_MARGIN=$(TOP_HOLD_MARGIN) SPEF=$(TOP_DIR)/swap_input.spef \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/swap.log flow/top/hold_swap.tcl
	@grep -E "^swap(,|: round|: [0-9])" $(TOP_DIR)/swap.log

# Extraction, SPEF of both corners and the netlist, then routed timing one
# corner a session
top-finish: $(TOP_DIR)/hj_gather.v
$(TOP_DIR)/hj_gather.v: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
    $(call content,top_finish-$(TOP_FINAL_STAGE)-$(TOP_VIEWS_TAG),flow/top/finish.tcl flow/top/routed_timing.tcl $(TOP_FLOW) $(TOP_SDC))
	$(TOP_ENV) IN_ODB=$< $(OPENROAD_BATCH) -log $(TOP_DIR)/finish.log flow/top/finish.tcl
	$(TOP_ENV) IN_ODB=$< CORNER=slow SLICE_LIB=$(SLICE_LIB_SLOW) \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/routed_slow.log flow/top/routed_timing.tcl || { rm -f $@; exit 1; }
	$(TOP_ENV) IN_ODB=$< CORNER=fast SLICE_LIB=$(SLICE_LIB_FAST) \
	  $(OPENROAD_BATCH) -log $(TOP_DIR)/routed_fast.log flow/top/routed_timing.tcl || { rm -f $@; exit 1; }
	@grep -h -E "^routed" $(TOP_DIR)/routed_slow.log $(TOP_DIR)/routed_fast.log

# GDS with the slices as references to hj_slice, and the flat GDS with the
# slice's own GDS merged in. The slice's GDS is built by its own stream, so
# the flat rule only checks that it exists.
top-gds: $(TOP_DIR)/hj_gather.gds
$(TOP_DIR)/hj_gather.gds: $(TOP_DIR)/$(TOP_FINAL_STAGE).odb $(SLICE_LEF) flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd design=hj_gather -rd def_file=$(TOP_DIR)/$(TOP_FINAL_STAGE).def \
	  -rd slice_lef=$(SLICE_LEF) -rd out_file=$@

top-gds-flat: $(TOP_DIR)/hj_gather_flat.gds
$(TOP_DIR)/hj_gather_flat.gds: $(TOP_DIR)/hj_gather.gds $(wildcard $(SLICE_GDS)) flow/top/gds.py
	@test -f $(SLICE_GDS) || { echo "top-gds-flat: no slice GDS at $(SLICE_GDS)"; exit 1; }
	klayout -zz -r flow/top/gds.py -rd design=hj_gather -rd top_file=$< -rd slice_gds=$(SLICE_GDS) -rd out_file=$@

# The merge must fail on a slice GDS whose hj_slice cell is empty
top-gds-flat-test: $(TOP_DIR)/hj_gather.gds
	mkdir -p $(TOP_DIR)/gds_test
	klayout -zz -r flow/top/gds_test.py -rd out_file=$(TOP_DIR)/gds_test/empty_slice.gds
	if klayout -zz -r flow/top/gds.py -rd design=hj_gather -rd top_file=$< \
	    -rd slice_gds=$(TOP_DIR)/gds_test/empty_slice.gds -rd out_file=$(TOP_DIR)/gds_test/flat.gds \
	    > $(TOP_DIR)/gds_test/merge.log 2>&1; then \
	  echo "top-gds-flat-test: the merge passed an empty slice"; exit 1; \
	fi
	grep -q "ERROR hj_slice is still empty" $(TOP_DIR)/gds_test/merge.log
	echo "top-gds-flat-test: the merge failed the empty slice"

# Picture of the routed top
top-route-picture: $(TOP_DIR)/hj_gather_route.png
$(TOP_DIR)/hj_gather_route.png: $(TOP_DIR)/hj_gather.gds flow/top/route_picture.py
	klayout -zz -r flow/top/route_picture.py -rd design=hj_gather -rd gds_file=$< \
	  -rd slice_lef=$(SLICE_LEF) -rd image_width=300 -rd out_file=$@
