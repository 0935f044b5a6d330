# HAND-OFF VIEWS
# build/handoff takes every view of both levels from the stage that writes it. HANDOFF_BUILD selects
# the frozen design or the compare-rule ECO, which must name every view before it can be handed off.
.PHONY: handoff handoff-check handoff-selftest wvac-final-views

HANDOFF_BUILD ?= frozen
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2

# TOP VIEWS
# Each corner's timing model is written in an OpenROAD run of its own, as for the slice, because with
# several corners loaded every model gets the slow corner's clock-to-output.
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_FINAL_VIEWS := $(addprefix $(TOP_VIEWS_DIR)/wvac,.lef _SS.lib _TT.lib _FF.lib)
TOP_VIEWS_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)
TOP_VIEWS_ENV := $(TOP_BACKEND_ENV) THREADS=$(HANDOFF_THREADS) MACRO_LIBS_TT="$(SLICE_VIEWS)/wvac_slice_TT.lib $(BANK_LIB)"

# $(call top_views_openroad,CORNER)
define top_views_openroad
	$(TOP_VIEWS_ENV) CORNER=$(1) $(TIME) -o $(TOP_DIR)/logs/views_final_$(1).time $(TOP_VIEWS_OPENROAD) flow/lib/final_views.tcl \
	  > $(TOP_DIR)/logs/views_final_$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/views_final_$(1).log; exit 1; }
endef

$(TOP_DIR)/stamps/final_views: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(wvac_COMMON) \
    $(addprefix $(SLICE_VIEWS)/wvac_slice_,SS.lib TT.lib FF.lib) flow/lib/final_views.tcl flow/lib/abstract.tcl FORCE
	@mkdir -p $(@D)
	@{ echo "THREADS=$(HANDOFF_THREADS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
$(TOP_FINAL_VIEWS) &: $(TOP_DIR)/stamps/final_views
	@mkdir -p $(TOP_VIEWS_DIR) $(TOP_DIR)/logs
	$(call top_views_openroad,SS)
	$(call top_views_openroad,TT)
	$(call top_views_openroad,FF)

wvac-final-views: $(TOP_FINAL_VIEWS)

# The ECO's top is the frozen top on the re-placed ECO slice (eco.mk), so its views time it on that
# slice's views, each corner in a run of its own.
ECO_TOP_VIEWS_DIR := $(ECO_TOP)/views
ECO_TOP_FINAL_VIEWS := $(addprefix $(ECO_TOP_VIEWS_DIR)/wvac,.lef _SS.lib _TT.lib _FF.lib)
ECO_SLICE_VIEWS := $(ECO_FLOW_SLICE)/views
ECO_TOP_VIEWS_ENV := $(TOP_VIEWS_ENV) BLOCK_DIR=$(ECO_TOP) MACRO_LEFS="$(ECO_SLICE_VIEWS)/wvac_slice.lef" \
  MACRO_LIBS_SS="$(ECO_SLICE_VIEWS)/wvac_slice_SS.lib $(BANK_LIB)" MACRO_LIBS_TT="$(ECO_SLICE_VIEWS)/wvac_slice_TT.lib $(BANK_LIB)" \
  MACRO_LIBS_FF="$(ECO_SLICE_VIEWS)/wvac_slice_FF.lib $(BANK_LIB)"

define eco_top_views_openroad
	$(ECO_TOP_VIEWS_ENV) CORNER=$(1) $(TIME) -o $(ECO_TOP)/logs/views_final_$(1).time $(TOP_VIEWS_OPENROAD) flow/lib/final_views.tcl \
	  > $(ECO_TOP)/logs/views_final_$(1).log 2>&1 || { tail -20 $(ECO_TOP)/logs/views_final_$(1).log; exit 1; }
endef

$(ECO_TOP)/stamps/final_views: $(ECO_TOP)/6_final.gds $(wvac_COMMON) flow/lib/final_views.tcl flow/lib/abstract.tcl FORCE
	$(call eco_stamp,$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(addprefix $(ECO_SLICE_VIEWS)/wvac_slice_,SS.lib TT.lib FF.lib))
$(ECO_TOP_FINAL_VIEWS) &: $(ECO_TOP)/stamps/final_views
	@mkdir -p $(ECO_TOP_VIEWS_DIR) $(ECO_TOP)/logs
	$(call eco_top_views_openroad,SS)
	$(call eco_top_views_openroad,TT)
	$(call eco_top_views_openroad,FF)

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_FINAL_VIEWS)

# SOURCES
# The flow extracts each level once, with the platform's single RC rule file, and every corner reads that
# one SPEF, so there is one SPEF for each level. The folders can be set on the command line to collect
# views from another build folder, whose files are then copied as they are.
ifeq ($(HANDOFF_BUILD),frozen)
HANDOFF_SLICE_FROM ?= $(SLICE_DIR)
HANDOFF_SLICE_VIEWS_FROM ?= $(SLICE_VIEWS)
HANDOFF_TOP_FROM ?= $(TOP_DIR)
HANDOFF_TOP_VIEWS_FROM ?= $(TOP_VIEWS_DIR)
HANDOFF_SLICE_GDS := $(HANDOFF_SLICE_FROM)/6_final.gds
HANDOFF_SLICE_NETLIST := $(HANDOFF_SLICE_FROM)/6_final.v
HANDOFF_SLICE_SPEF := $(HANDOFF_SLICE_FROM)/6_final.spef
HANDOFF_ECO_START := $(HANDOFF_SLICE_FROM)/6_final.odb
HANDOFF_ECO_START_AFTER := $(HANDOFF_ECO_START)
HANDOFF_ECO_NAME := wvac_slice_eco_start.odb
else ifeq ($(HANDOFF_BUILD),eco)
# The ECO is the re-placed slice and the frozen top on it (eco.mk). Its slice reads the routed frozen slice
# only in its sign-off, so the copies wait for the ECO's own stages and never rebuild the frozen design.
HANDOFF_SLICE_GDS := $(ECO_FLOW_SLICE)/6_final.gds
HANDOFF_SLICE_NETLIST := $(ECO_FLOW_SLICE)/6_final.v
HANDOFF_SLICE_SPEF := $(ECO_FLOW_SLICE)/6_final.spef
HANDOFF_SLICE_VIEWS_FROM := $(ECO_SLICE_VIEWS)
HANDOFF_ECO_START := $(ECO_FLOW_SLICE)/6_final.odb
HANDOFF_ECO_START_AFTER := $(HANDOFF_ECO_START)
HANDOFF_ECO_NAME := wvac_slice_eco.odb
HANDOFF_TOP_FROM := $(ECO_TOP)
HANDOFF_TOP_VIEWS_FROM := $(ECO_TOP_VIEWS_DIR)
else
$(error HANDOFF_BUILD must be frozen or eco, not $(HANDOFF_BUILD))
endif

# COPIES
# Every copy is made again when HANDOFF_BUILD changes, so that no view of the other build is left behind.
$(HANDOFF_DIR)/.build: FORCE
	@mkdir -p $(@D)
	@echo $(HANDOFF_BUILD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_FILES :=

# $(call handoff_view,NAME,SOURCE[,AFTER]) copies SOURCE to NAME in the hand-off folder once AFTER, SOURCE by
# default, is up to date.
define handoff_view
HANDOFF_FILES += $(1)
$(HANDOFF_DIR)/$(1): $(or $(3),$(2)) $(HANDOFF_DIR)/.build
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "$(2) is empty" >&2; exit 1; }
	cp $(2) $$@
endef

$(eval $(call handoff_view,wvac_slice/wvac_slice.gds,$(HANDOFF_SLICE_GDS)))
$(eval $(call handoff_view,wvac_slice/wvac_slice.lef,$(HANDOFF_SLICE_VIEWS_FROM)/wvac_slice.lef))
$(foreach corner,SS TT FF,$(eval $(call handoff_view,wvac_slice/wvac_slice_$(corner).lib,$(HANDOFF_SLICE_VIEWS_FROM)/wvac_slice_$(corner).lib)))
$(eval $(call handoff_view,wvac_slice/wvac_slice.v,$(HANDOFF_SLICE_NETLIST)))
$(eval $(call handoff_view,wvac_slice/wvac_slice.spef,$(HANDOFF_SLICE_SPEF)))
$(eval $(call handoff_view,wvac_slice/$(HANDOFF_ECO_NAME),$(HANDOFF_ECO_START),$(HANDOFF_ECO_START_AFTER)))

$(eval $(call handoff_view,wvac/wvac.gds,$(HANDOFF_TOP_FROM)/6_final.gds))
$(eval $(call handoff_view,wvac/wvac.lef,$(HANDOFF_TOP_VIEWS_FROM)/wvac.lef))
$(foreach corner,SS TT FF,$(eval $(call handoff_view,wvac/wvac_$(corner).lib,$(HANDOFF_TOP_VIEWS_FROM)/wvac_$(corner).lib)))
$(eval $(call handoff_view,wvac/wvac.v,$(HANDOFF_TOP_FROM)/6_final.v))
$(eval $(call handoff_view,wvac/wvac.spef,$(HANDOFF_TOP_FROM)/6_final.spef))

# The mode SDCs source the shared files by their path in the checkout, so they keep it here.
HANDOFF_SDC := wvac_func wvac_shift wvac_interface wvac_crossings wvac_slice_func wvac_slice_shift wvac_slice_interface environment
$(foreach name,$(HANDOFF_SDC),$(eval $(call handoff_view,constraints/$(name).sdc,constraints/$(name).sdc)))

# MANIFEST AND CHECK
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py FORCE
	$(HANDOFF_MANIFEST) write $(HANDOFF_DIR) --build $(HANDOFF_BUILD) $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/manifest.txt
	$(HANDOFF_MANIFEST) check $(HANDOFF_DIR) $(HANDOFF_FILES)

# The folder as it stands, without building or copying anything
handoff-check:
	$(HANDOFF_MANIFEST) check $(HANDOFF_DIR) $(HANDOFF_FILES)

handoff-selftest:
	$(HANDOFF_MANIFEST) selftest
