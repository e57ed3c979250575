# Scan shift simulation of the top level, with the slice netlist in every slice instance

SCAN_TOP_DIR := build/scan_top
SCAN_TOP_NETLIST ?= build/top/hj_gather.v
SCAN_SLICE_NETLIST ?= build/slice/hj_slice.v

.PHONY: scan-sim-top scan-sim-top-cut
scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	tclsh scripts/scan_shift_sim.tcl hj_gather "$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)" $(SCAN_TOP_DIR)

# A copy with the scan input of the first AHB-Lite register flop tied low,
# which breaks chain 7 inside the spine. Its simulation against the good
# chain lengths must fail on the returned pattern.
scan-sim-top-cut: scan-sim-top
	mkdir -p $(SCAN_TOP_DIR)/cut
	sed '/^ *SDFH[^ ]* \\u_ahb_regs\./,$$ { /\.SI(/ { s/\.SI([^)]*)/.SI(1'\''b0)/; :rest; n; b rest } }' \
	  $(SCAN_TOP_NETLIST) > $(SCAN_TOP_DIR)/cut/hj_gather.v
	! cmp -s $(SCAN_TOP_NETLIST) $(SCAN_TOP_DIR)/cut/hj_gather.v
	if tclsh scripts/scan_shift_sim.tcl hj_gather "$(SCAN_TOP_DIR)/cut/hj_gather.v $(SCAN_SLICE_NETLIST)" \
	    $(SCAN_TOP_DIR)/cut $(SCAN_TOP_DIR)/chains.txt > $(SCAN_TOP_DIR)/cut/scan.log 2>&1; then \
	  echo "scan-sim-top-cut: the simulation passed a cut chain"; exit 1; \
	fi
	grep -q "patterns do not come back" $(SCAN_TOP_DIR)/cut/scan.log
	grep -q "^scan: chain 7 cycle" $(SCAN_TOP_DIR)/cut/scan.log
	! grep -q "^scan: chain [0-6] cycle" $(SCAN_TOP_DIR)/cut/scan.log
	echo "scan-sim-top-cut: the cut chain failed the simulation"
