# PROJECT CHECKS ON THE RTL
.PHONY: xcheck latency reset-edges

xcheck:
	scripts/xcheck.sh

latency:
	scripts/latency_check.sh

# Transfers at the edge at which a reset acts, and the counter snapshot across a core reset. The bench
# looks inside the design, so it stands outside the sign-off bench.
reset-edges:
	scripts/reset_edges.sh

# OWN TARGET CHECKS ON THE LAYOUT
# They read both levels' final databases and full sign-off runs where the flow and signoff leave them,
# and fail when any of them is missing rather than start a build.
.PHONY: targets targets-placed targets-selftest

targets:
	SLICE_ODB=$(BUILD)/wvac_slice/6_final.odb TOP_ODB=$(BUILD)/wvac/6_final.odb \
	  SLICE_SIGNOFF=$(BUILD)/signoff/wvac_slice TOP_SIGNOFF=$(BUILD)/signoff/wvac scripts/check_targets.sh

# The ECO build's IR drop, from the ECO slice's and the ECO top's sign-off runs, against the same shares.
.PHONY: ir-shares-eco
ir-shares-eco:
	python3 scripts/check_ir_shares.py $(BUILD)/signoff/wvac_slice_eco $(BUILD)/signoff/wvac_eco wvac_slice_eco wvac_eco

targets-placed:
	scripts/check_targets.sh --placed

targets-selftest:
	scripts/check_targets.sh --selftest

# SCAN SHIFT ON THE NETLISTS
.PHONY: scan-shift scan-shift-placed scan-shift-selftest
SCAN_SLICE_NETLIST ?= $(BUILD)/wvac_slice/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/wvac/6_final.v
SCAN_CHAINS := --slice-chains $(BUILD)/wvac_slice/reports/scan_chains.txt \
  --top-chains $(BUILD)/wvac/reports/scan_chains.txt

scan-shift:
	scripts/scan_shift.sh --slice $(SCAN_SLICE_NETLIST) --top $(SCAN_TOP_NETLIST) $(SCAN_CHAINS)

scan-shift-placed:
	scripts/scan_shift.sh --slice $(BUILD)/wvac_slice/3_place.v --top $(BUILD)/wvac/3_place.v $(SCAN_CHAINS)

scan-shift-selftest:
	scripts/scan_shift.sh --selftest --slice $(SCAN_SLICE_NETLIST) $(SCAN_CHAINS)

# FLAT TIMING
# Both levels' final netlists and parasitics, one sta session for each mode and corner, with the top's
# SDC. FLAT_TOP and FLAT_SLICE are sign-off output folders or the flow's block folders.
FLAT_TOP ?= $(SIGNOFF_OUT)/wvac
FLAT_SLICE ?= $(SIGNOFF_OUT)/wvac_slice
FLAT_OUT ?= $(BUILD)/flat
FLAT_OPTIONS ?=

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(LIB_DIR)/.expanded
	LIB_DIR=$(LIB_DIR) scripts/flat_timing.sh --out $(FLAT_OUT) $(FLAT_OPTIONS) $(FLAT_TOP) $(FLAT_SLICE)

flat-timing-selftest: $(LIB_DIR)/.expanded
	LIB_DIR=$(LIB_DIR) scripts/flat_timing.sh --selftest --out $(FLAT_OUT) $(FLAT_OPTIONS) $(FLAT_TOP) $(FLAT_SLICE)

# FRAGMENT INPUT WINDOW (a report, not a check)
# Hold at FF and setup at SS of each fragment capture register on the routed top, and how many hold
# misses have the setup room that a delay cell takes (scripts/input_window.tcl).
.PHONY: input-window
input-window: $(LIB_DIR)/.expanded
	@mkdir -p $(BUILD)/checks
	$(TOP_BACKEND_ENV) THREADS=4 WINDOW_REPORT=$(BUILD)/checks/input_window.txt \
	  openroad -no_init -exit -threads 4 scripts/input_window.tcl
