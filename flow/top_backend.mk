# TOP BACK END
# Clock tree, routing, fill and GDS of the top on the slice views that SLICE_VIEW_SOURCE selects.
# These runs are pinned at their own thread count, which is hashed into their stamps.
TOP_BACKEND_THREADS ?= 4
TOP_BACKEND_OPENROAD := openroad -no_init -exit -threads $(TOP_BACKEND_THREADS)
TOP_DIR := $(BUILD)/wvac
SLICE_GDS := $(BUILD)/wvac_slice/6_final.gds

# The placed slice has only a slow view, so a fast one is written here from the same database for
# the top's hold repair. The routed slice brings its own.
ifeq ($(SLICE_VIEW_SOURCE),place)
TOP_SLICE_FF_LIB := $(TOP_DIR)/slice_placed/views_placed/wvac_slice_FF.lib
else
TOP_SLICE_FF_LIB := $(SLICE_VIEWS)/wvac_slice_FF.lib
endif
TOP_SLICE_VIEWS := $(STAGE_INPUTS_wvac) $(TOP_SLICE_FF_LIB)

TOP_BACKEND_ENV := $(wvac_ENV) THREADS=$(TOP_BACKEND_THREADS) \
  MACRO_LIBS_FF="$(TOP_SLICE_FF_LIB) $(BANK_LIB)" MACRO_GDS="$(SLICE_GDS)"

define top_backend_stamp
	@mkdir -p $(@D)
	@{ echo "THREADS=$(TOP_BACKEND_THREADS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call top_backend_openroad,LOG,SCRIPT[,VARIABLES])
define top_backend_openroad
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_BACKEND_ENV) $(3) $(TIME) -o $(TOP_DIR)/logs/$(1).time $(TOP_BACKEND_OPENROAD) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

# FAST VIEW OF THE PLACED SLICE
$(TOP_DIR)/slice_placed/stamps/views_FF: $(BUILD)/wvac_slice/3_place.odb $(wvac_slice_COMMON) flow/lib/views.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/slice_placed/views_placed/wvac_slice_FF.lib: $(TOP_DIR)/slice_placed/stamps/views_FF
	@mkdir -p $(TOP_DIR)/slice_placed/views_placed $(TOP_DIR)/slice_placed/logs
	ln -sf ../../wvac_slice/3_place.odb $(TOP_DIR)/slice_placed/3_place.odb
	$(wvac_slice_ENV) BLOCK_DIR=$(TOP_DIR)/slice_placed THREADS=$(TOP_BACKEND_THREADS) CORNER=FF \
	  MACRO_LIBS_FF="$(MACRO_LIBS_wvac_slice)" $(TIME) -o $(TOP_DIR)/slice_placed/logs/views_FF.time \
	  $(TOP_BACKEND_OPENROAD) flow/lib/views.tcl > $(TOP_DIR)/slice_placed/logs/views_FF.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/slice_placed/logs/views_FF.log; exit 1; }

# CLOCK TREE
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_place.odb $(wvac_COMMON) $(TOP_SLICE_VIEWS) flow/wvac/clock_tree.tcl \
    flow/wvac/clock_balance.tcl flow/wvac/cts.tcl flow/wvac/place.tcl flow/lib/clock_gates.tcl flow/lib/corners.tcl \
    flow/lib/report.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_backend_openroad,4_cts,flow/wvac/clock_tree.tcl)

# ROUTING
# Global route and repair on its parasitics, judged before the detailed route is started.
$(TOP_DIR)/stamps/route_global: $(TOP_DIR)/4_cts.odb $(wvac_COMMON) $(TOP_SLICE_VIEWS) flow/lib/global_route_repair.tcl \
    flow/lib/corners.tcl flow/wvac/clock_balance.tcl flow/wvac/cts.tcl flow/wvac/route.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/stamps/route_global
	$(call top_backend_openroad,5_1_global_route,flow/lib/global_route_repair.tcl)

$(TOP_DIR)/stamps/route: $(TOP_DIR)/5_1_global_route.odb $(wvac_COMMON) flow/lib/route.tcl flow/wvac/route.tcl \
    flow/wvac/detailed_route.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call top_backend_openroad,5_route,flow/wvac/detailed_route.tcl)

# FILL, FINAL DATABASE AND GDS
# The GDS takes the slice's layout from the routed slice, so it waits for that run.
$(TOP_DIR)/stamps/final: $(TOP_DIR)/5_route.odb $(wvac_COMMON) $(TOP_SLICE_VIEWS) flow/lib/finish.tcl \
    flow/lib/corners.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/stamps/final
	$(call top_backend_openroad,6_final,flow/lib/finish.tcl)

$(TOP_DIR)/stamps/gds: $(TOP_DIR)/6_final.def $(SLICE_GDS) flow/lib/gds.py FORCE
	$(top_backend_stamp)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds
	$(TOP_BACKEND_ENV) $(TIME) -o $(TOP_DIR)/logs/6_gds.time $(PYTHON_EXE) flow/lib/gds.py > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }

runs/wvac_route.png: $(TOP_DIR)/6_final.odb flow/lib/image.py flow/lib/image_def.tcl
	$(call top_backend_openroad,image_route,flow/lib/image_def.tcl,STAGE=6_final)
	$(TOP_BACKEND_ENV) IMAGE=$@ $(PYTHON_EXE) flow/lib/image.py > $(TOP_DIR)/logs/image_route.log 2>&1

.PHONY: wvac-cts wvac-route_global wvac-route wvac-final wvac-gds
wvac-cts: $(TOP_DIR)/4_cts.odb
wvac-route_global: $(TOP_DIR)/5_1_global_route.odb
wvac-route: $(TOP_DIR)/5_route.odb
wvac-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.v
wvac-gds: $(TOP_DIR)/6_final.gds
