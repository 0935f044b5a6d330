SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all ci images clean-slice clean-top FORCE

# Runs repeat exactly only at one thread count, so it is pinned here and hashed into every stamp.
THREADS ?= 8

BUILD ?= build
LIB_DIR := $(BUILD)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

YOSYS := yosys
OPENROAD := openroad -no_init -exit -threads $(THREADS)
TIME := /usr/bin/time -f "%e s, peak %M kB"

BANK_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# The top's floorplan and placement are built on the placed slice's views, so that they can run beside
# the slice's back end: the outline, pins and blockages of the slice are frozen, and the back end checks
# that the routed slice's abstract still agrees. The top's back end times the routed slice's views.
SLICE_PLACED_VIEWS := $(BUILD)/wvac_slice/views_placed
SLICE_VIEWS := $(BUILD)/wvac_slice/views

SDC_wvac_slice ?= constraints/wvac_slice.sdc
MACRO_LEFS_wvac_slice := $(BANK_LEF)
MACRO_LIBS_wvac_slice := $(BANK_LIB)
STAGE_INPUTS_wvac_slice :=

SDC_wvac ?= constraints/wvac.sdc
MACRO_LEFS_wvac := $(SLICE_PLACED_VIEWS)/wvac_slice.lef
MACRO_LIBS_wvac := $(SLICE_PLACED_VIEWS)/wvac_slice_SS.lib $(BANK_LIB)
STAGE_INPUTS_wvac := $(SLICE_PLACED_VIEWS)/wvac_slice.lef $(SLICE_PLACED_VIEWS)/wvac_slice_SS.lib

all: wvac-place

# LIBERTY
# Yosys and ABC read plain Liberty, so the kit's compressed files are expanded once under build/.
$(LIB_DIR)/.expanded:
	@mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_2*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > $(LIB_DIR)/$$name; else cp $$file $(LIB_DIR)/$$name; fi; \
	done
	touch $@

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns when the
# content of an input changes and not when only its date does. A stage that reads a setting from the
# environment names it in STAMP_SETTINGS, which is empty where the setting is unset.
define stamp
	@mkdir -p $(@D)
	@{ echo "THREADS=$(THREADS)$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call openroad,BLOCK,LOG,SCRIPT[,VARIABLES]) runs one session with its log under the block's logs/.
define openroad
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$($(1)_ENV) $(4) $(TIME) -o $(BUILD)/$(1)/logs/$(2).time $(OPENROAD) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# STAGES OF ONE BLOCK
define block_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV := BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) \
  SDC_FILE=$$(SDC_$(1)) RTL_FILES="$$(RTL_FILES)" MACRO_LEFS="$$(MACRO_LEFS_$(1))" \
  MACRO_LIBS_SS="$$(MACRO_LIBS_$(1))"
$(1)_COMMON := flow/lib/common.tcl flow/$(1)/setup.tcl flow/$(1)/groups.tcl $$(SDC_$(1))

$(BUILD)/$(1)/stamps/synth: $$(RTL_FILES) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/abc.constr \
    flow/$(1)/setup.tcl FORCE | $(LIB_DIR)/.expanded
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$($(1)_ENV) $(TIME) -o $(BUILD)/$(1)/logs/1_synth.time $(YOSYS) -q -l $(BUILD)/$(1)/logs/1_synth.log -c flow/lib/synth.tcl

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v $$($(1)_COMMON) $$(STAGE_INPUTS_$(1)) \
    flow/lib/floorplan.tcl flow/lib/scan_replace.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call openroad,$(1),2_floorplan,flow/lib/floorplan.tcl)

$(BUILD)/$(1)/stamps/global_place: $(BUILD)/$(1)/2_floorplan.odb $$($(1)_COMMON) \
    flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/$(1)/scan.tcl flow/$(1)/place.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/3_1_global_place.odb: $(BUILD)/$(1)/stamps/global_place
	$$(call openroad,$(1),3_1_global_place,flow/lib/global_place.tcl)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_1_global_place.odb $$($(1)_COMMON) flow/lib/place.tcl \
    flow/lib/report.tcl flow/$(1)/place.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call openroad,$(1),3_place,flow/lib/place.tcl)

$(BUILD)/$(1)/stamps/checks: $(BUILD)/$(1)/3_1_global_place.odb $$($(1)_COMMON) flow/lib/checks.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/checks.ok: $(BUILD)/$(1)/stamps/checks
	$$(call openroad,$(1),checks,flow/lib/checks.tcl)
	touch $$@

runs/$(1)_place.png: $(BUILD)/$(1)/3_place.odb flow/lib/image.py flow/lib/image_def.tcl
	$$(call openroad,$(1),image_def,flow/lib/image_def.tcl)
	$$($(1)_ENV) IMAGE=$$@ $(PYTHON_EXE) flow/lib/image.py > $(BUILD)/$(1)/logs/image.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-place $(1)-checks
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-global_place: $(BUILD)/$(1)/3_1_global_place.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-checks: $(BUILD)/$(1)/checks.ok
endef

$(eval $(call block_rules,wvac_slice))
$(eval $(call block_rules,wvac))
# The slice's floorplan holds the core at SLICE_CORE_UM where a build names it (the re-placed ECO).
$(BUILD)/wvac_slice/stamps/floorplan: private STAMP_SETTINGS = $(if $(SLICE_CORE_UM), SLICE_CORE_UM=$(SLICE_CORE_UM))

# SLICE VIEWS FOR THE TOP
# Abstract and slow timing model of the placed slice, for an early top.
$(BUILD)/wvac_slice/stamps/views: $(BUILD)/wvac_slice/3_place.odb $(wvac_slice_COMMON) flow/lib/views.tcl flow/lib/abstract.tcl FORCE
	$(stamp)
$(SLICE_PLACED_VIEWS)/wvac_slice.lef $(SLICE_PLACED_VIEWS)/wvac_slice_SS.lib &: $(BUILD)/wvac_slice/stamps/views
	@mkdir -p $(SLICE_PLACED_VIEWS)
	$(call openroad,wvac_slice,views_SS,flow/lib/views.tcl,CORNER=SS)

.PHONY: wvac_slice-views
wvac_slice-views: $(SLICE_PLACED_VIEWS)/wvac_slice.lef $(SLICE_PLACED_VIEWS)/wvac_slice_SS.lib

# TOP GLOBAL ROUTE
$(BUILD)/wvac/stamps/global_route: $(BUILD)/wvac/3_place.odb $(wvac_COMMON) flow/lib/global_route.tcl flow/wvac/route.tcl flow/lib/report.tcl FORCE
	$(stamp)
$(BUILD)/wvac/4_global_route.odb: $(BUILD)/wvac/stamps/global_route
	$(call openroad,wvac,4_global_route,flow/lib/global_route.tcl)

.PHONY: wvac-global_route
wvac-global_route: $(BUILD)/wvac/4_global_route.odb

runs/wvac_congestion.png: $(BUILD)/wvac/4_global_route.odb runs/wvac_place.png flow/lib/congestion.py
	$(wvac_ENV) IMAGE=$@ $(PYTHON_EXE) flow/lib/congestion.py > $(BUILD)/wvac/logs/congestion_image.log 2>&1

# CONTINUOUS INTEGRATION AND OWN CHECKS
include ci.mk
include checks.mk
include eco.mk
-include flow/backend.mk
-include flow/top_backend.mk
include handoff.mk

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off run of each, and the project's own checks on the
# results. Each step runs even when another fails and leaves its exit status under build/signoff,
# and the target fails unless every step passed. The shell stops at a failing command, so each
# step keeps its command's status before it writes it.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := signoff-wvac_slice signoff-wvac scan-shift flat-timing targets xcheck latency reset-edges \
  signoff-wvac_slice_eco signoff-wvac_eco ir-shares-eco
.PHONY: signoff signoff-steps $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .step,$(SIGNOFF_STEPS)))

# Three jobs let the top's floorplan and placement run beside the slice's back end, and the slice's
# sign-off beside the top's back end; a fourth builds the re-placed ECO slice once the slice's sign-off
# has ended, at its own 6 threads beside the top's back end at 8. Each job pins its own thread count.
SIGNOFF_JOBS ?= 4
# The slice's run goes beside the top's back end at 8 threads; the top's runs when nothing else does.
SIGNOFF_CORES_wvac_slice ?= 6
SIGNOFF_CORES_wvac ?= 12
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/*.status
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-steps
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_OUT)/$$step.status 2>/dev/null || echo "not run"); \
	  echo "$$step: $$status"; [ "$$status" = 0 ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

signoff-steps: $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .step,$(SIGNOFF_STEPS)))

# The top's run reads the slice's, so it waits for it but runs whatever its verdict.
$(SIGNOFF_OUT)/signoff-wvac_slice.step: wvac_slice-final
	status=0; signoff run -j $(SIGNOFF_CORES_wvac_slice) signoff/wvac_slice.toml --record --out $(SIGNOFF_OUT)/wvac_slice || status=$$?; \
	  echo $$status > $(SIGNOFF_OUT)/signoff-wvac_slice.status
$(SIGNOFF_OUT)/signoff-wvac.step: wvac-final wvac-gds | $(SIGNOFF_OUT)/signoff-wvac_slice.step
	status=0; signoff run -j $(SIGNOFF_CORES_wvac) signoff/wvac.toml --record --out $(SIGNOFF_OUT)/wvac || status=$$?; \
	  echo $$status > $(SIGNOFF_OUT)/signoff-wvac.status

# The ECO's slice is built from the patched RTL beside the frozen design, and compared with the frozen
# slice's final database; the ECO's top is the frozen top on the ECO slice. Each ECO run waits for the
# frozen one of its level, so that no two sign-off runs share the cores.
$(SIGNOFF_OUT)/signoff-wvac_slice_eco.step: wvac_slice-final | $(SIGNOFF_OUT)/signoff-wvac_slice.step
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-slice-replace || status=$$?; \
	  [ $$status -ne 0 ] || signoff run -j $(SIGNOFF_CORES_wvac_slice) signoff/wvac_slice_eco.toml --record \
	  --out $(SIGNOFF_OUT)/wvac_slice_eco || status=$$?; echo $$status > $(SIGNOFF_OUT)/signoff-wvac_slice_eco.status
$(SIGNOFF_OUT)/signoff-wvac_eco.step: wvac-final | $(SIGNOFF_OUT)/signoff-wvac.step $(SIGNOFF_OUT)/signoff-wvac_slice_eco.step
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-top || status=$$?; \
	  [ $$status -ne 0 ] || signoff run -j $(SIGNOFF_CORES_wvac) signoff/wvac_eco.toml --record \
	  --out $(SIGNOFF_OUT)/wvac_eco || status=$$?; echo $$status > $(SIGNOFF_OUT)/signoff-wvac_eco.status

# Own checks read the final netlists, databases and sign-off runs.
$(SIGNOFF_OUT)/scan-shift.step: wvac_slice-final wvac-final
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift || status=$$?; echo $$status > $(SIGNOFF_OUT)/scan-shift.status
$(SIGNOFF_OUT)/flat-timing.step: | $(SIGNOFF_OUT)/signoff-wvac.step
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing || status=$$?; echo $$status > $(SIGNOFF_OUT)/flat-timing.status
$(SIGNOFF_OUT)/targets.step: | $(SIGNOFF_OUT)/signoff-wvac.step
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory targets || status=$$?; echo $$status > $(SIGNOFF_OUT)/targets.status
$(SIGNOFF_OUT)/ir-shares-eco.step: | $(SIGNOFF_OUT)/signoff-wvac_eco.step
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory ir-shares-eco || status=$$?; echo $$status > $(SIGNOFF_OUT)/ir-shares-eco.status
$(SIGNOFF_OUT)/xcheck.step $(SIGNOFF_OUT)/latency.step $(SIGNOFF_OUT)/reset-edges.step: $(SIGNOFF_OUT)/%.step:
	status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $* || status=$$?; echo $$status > $(SIGNOFF_OUT)/$*.status

images: runs/wvac_slice_place.png runs/wvac_place.png runs/wvac_congestion.png runs/wvac_slice_route.png runs/wvac_route.png

clean-slice:
	rm -rf $(BUILD)/wvac_slice
clean-top:
	rm -rf $(BUILD)/wvac
