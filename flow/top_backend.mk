# TOP BACK END
# Clock tree, routing, fill and GDS of the top on the routed slice's views.
# These runs are pinned at their own thread count, which is hashed into their stamps.
TOP_BACKEND_THREADS ?= 8
TOP_BACKEND_OPENROAD := openroad -no_init -exit -threads $(TOP_BACKEND_THREADS)
TOP_DIR := $(BUILD)/wvac
SLICE_GDS := $(BUILD)/wvac_slice/6_final.gds
TOP_SLICE_LIBS := $(SLICE_VIEWS)/wvac_slice_SS.lib $(SLICE_VIEWS)/wvac_slice_FF.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LIBS) $(TOP_DIR)/slice_abstract.ok
# The clock tree, global route and detailed route time the slice by its clock tree stage's models
# (flow/backend.mk), so that they run beside the slice's routing; the repair and later stages by the routed views.
TOP_EARLY_VIEWS := $(SLICE_CTS_VIEWS)
TOP_EARLY_ENV := MACRO_LIBS_SS="$(word 1,$(SLICE_CTS_VIEWS)) $(BANK_LIB)" MACRO_LIBS_FF="$(word 2,$(SLICE_CTS_VIEWS)) $(BANK_LIB)"

TOP_BACKEND_ENV := $(wvac_ENV) THREADS=$(TOP_BACKEND_THREADS) \
  MACRO_LIBS_SS="$(SLICE_VIEWS)/wvac_slice_SS.lib $(BANK_LIB)" MACRO_LIBS_FF="$(SLICE_VIEWS)/wvac_slice_FF.lib $(BANK_LIB)" \
  MACRO_GDS="$(SLICE_GDS)"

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

# SLICE ABSTRACT
# The top was placed on the placed slice's abstract, which its database keeps. The routed slice's
# abstract must give the same size, pins and blockages, or the top is floorplanned again.
$(TOP_DIR)/slice_abstract.ok: $(SLICE_PLACED_VIEWS)/wvac_slice.lef $(SLICE_VIEWS)/wvac_slice.lef
	@mkdir -p $(@D)
	@for lef in $^; do sed -n '/^MACRO/,/^END wvac_slice/p' $$lef > $(TOP_DIR)/$$(basename $$(dirname $$lef)).macro; done
	@test -s $(TOP_DIR)/views.macro && test -s $(TOP_DIR)/views_placed.macro
	@cmp -s $(TOP_DIR)/views_placed.macro $(TOP_DIR)/views.macro \
	  || { echo "the routed slice's abstract differs from the placed one:"; diff $(TOP_DIR)/views_placed.macro $(TOP_DIR)/views.macro | head; exit 1; }
	touch $@

# CLOCK TREE
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_place.odb $(wvac_COMMON) $(TOP_EARLY_VIEWS) flow/wvac/clock_tree.tcl flow/wvac/input_delay.tcl flow/wvac/hold_guard.tcl \
    flow/wvac/clock_balance.tcl flow/wvac/clock_branches.tcl flow/wvac/cts.tcl flow/wvac/place.tcl flow/lib/clock_gates.tcl flow/lib/clock_leaves.tcl \
    flow/lib/clock_far_registers.tcl flow/lib/corners.tcl \
    flow/lib/report.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_backend_openroad,4_cts,flow/wvac/clock_tree.tcl,$(TOP_EARLY_ENV))

# ROUTING
# Global route and repair on its parasitics, judged before the detailed route is started.
$(TOP_DIR)/stamps/route_global: $(TOP_DIR)/4_cts.odb $(wvac_COMMON) $(TOP_EARLY_VIEWS) flow/lib/global_route_repair.tcl \
    flow/lib/corners.tcl flow/wvac/clock_balance.tcl flow/wvac/cts.tcl flow/wvac/route.tcl flow/wvac/hold_guard.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/stamps/route_global
	$(call top_backend_openroad,5_1_global_route,flow/lib/global_route_repair.tcl,$(TOP_EARLY_ENV))

$(TOP_DIR)/stamps/route: $(TOP_DIR)/5_1_global_route.odb $(wvac_COMMON) flow/lib/route.tcl flow/wvac/route.tcl flow/wvac/hold_guard.tcl \
    flow/wvac/detailed_route.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call top_backend_openroad,5_route,flow/wvac/detailed_route.tcl,$(TOP_EARLY_ENV))

# POST-ROUTE REPAIR
# One round of repair on the routed top's extracted parasitics, in the slice's script, and then a
# full route of every signal net on the kept guides. In both whole builds each incremental route of
# the top's repair that ran to its end stopped on pin access (DRT-1231) at new pins of unchanged
# cells, five sessions in all, so the top does not try it.
TOP_REPAIR_INPUTS := $(wvac_COMMON) $(TOP_SLICE_VIEWS) flow/lib/post_route_repair.tcl flow/lib/clock_leaves.tcl flow/lib/corners.tcl flow/wvac/cts.tcl \
  flow/wvac/route.tcl flow/wvac/repair.tcl flow/wvac/clock_balance.tcl flow/lib/full_route.tcl flow/wvac/hold_guard.tcl
$(TOP_DIR)/stamps/repair: $(TOP_DIR)/5_route.odb $(TOP_REPAIR_INPUTS) FORCE
	$(top_backend_stamp)
$(TOP_DIR)/5_2_repair.odb: $(TOP_DIR)/stamps/repair
	$(call top_backend_openroad,5_2_repair_extract,flow/lib/post_route_repair.tcl,REPAIR_STEP=extract REPAIR_ROUND=1)
	$(call top_backend_openroad,5_2_repair_repair,flow/lib/post_route_repair.tcl,REPAIR_STEP=repair REPAIR_ROUND=1)
	$(call top_backend_openroad,5_2_repair_route_full,flow/lib/full_route.tcl,REPAIR_ROUND=1)

# HOLD ECO
# Delay cells at the hold endpoints that the post-route repair left, on the repaired top's extracted
# parasitics, and then a full route of every signal net on the kept guides, as after the repair.
TOP_HOLD_ECO_INPUTS := $(wvac_COMMON) $(TOP_SLICE_VIEWS) flow/wvac/hold_eco.tcl flow/wvac/input_delay.tcl flow/lib/post_route_repair.tcl \
  flow/lib/full_route.tcl flow/lib/corners.tcl flow/wvac/cts.tcl flow/wvac/route.tcl flow/wvac/hold_guard.tcl
$(TOP_DIR)/stamps/hold_eco: $(TOP_DIR)/5_2_repair.odb $(TOP_HOLD_ECO_INPUTS) FORCE
	$(top_backend_stamp)
$(TOP_DIR)/5_3_repair.odb: $(TOP_DIR)/stamps/hold_eco
	$(call top_backend_openroad,5_3_hold_eco_extract,flow/lib/post_route_repair.tcl,REPAIR_STEP=extract REPAIR_ROUND=2)
	$(call top_backend_openroad,5_3_hold_eco,flow/wvac/hold_eco.tcl)
	$(call top_backend_openroad,5_3_hold_eco_route_full,flow/lib/full_route.tcl,REPAIR_ROUND=2)

# FILL, FINAL DATABASE AND GDS
# The final database then gets its threshold trim, which changes no wire, as the slice's does.
# TOP_FINAL_SOURCE = eco takes the hold ECO's database to the final stage (repair the repaired one), in a
# folder of its own where 5_route.odb links to it, as for the slice. The GDS takes the slice's layout from the routed
# slice, so it waits for that run.
TOP_FINAL_SOURCE ?= eco
TOP_FINAL_DB_route := $(TOP_DIR)/5_route.odb
TOP_FINAL_DB_repair := $(TOP_DIR)/5_2_repair.odb
TOP_FINAL_DB_eco := $(TOP_DIR)/5_3_repair.odb
TOP_FINAL_DIR := $(TOP_DIR)/final_from_$(TOP_FINAL_SOURCE)
$(if $(TOP_FINAL_DB_$(TOP_FINAL_SOURCE)),,$(error TOP_FINAL_SOURCE must be route, repair or eco, not $(TOP_FINAL_SOURCE)))

$(TOP_DIR)/stamps/final: $(TOP_FINAL_DB_$(TOP_FINAL_SOURCE)) $(wvac_COMMON) $(TOP_SLICE_VIEWS) flow/lib/finish.tcl \
    flow/lib/corners.tcl flow/lib/final_trim.tcl flow/wvac/trim.tcl flow/wvac/repair.tcl FORCE
	$(top_backend_stamp)
$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/stamps/final
ifeq ($(TOP_FINAL_SOURCE),route)
	$(call top_backend_openroad,6_final,flow/lib/finish.tcl)
else
	@rm -rf $(TOP_FINAL_DIR) && mkdir -p $(TOP_FINAL_DIR) $(TOP_DIR)/reports
	@ln -s ../$(notdir $(TOP_FINAL_DB_$(TOP_FINAL_SOURCE))) $(TOP_FINAL_DIR)/5_route.odb
	@ln -s ../reports $(TOP_FINAL_DIR)/reports
	$(call top_backend_openroad,6_final,flow/lib/finish.tcl,BLOCK_DIR=$(TOP_FINAL_DIR))
	mv $(TOP_FINAL_DIR)/6_final.odb $(TOP_FINAL_DIR)/6_final.def $(TOP_FINAL_DIR)/6_final.v $(TOP_FINAL_DIR)/6_final.spef $(TOP_DIR)/
endif
	$(call top_backend_openroad,6_final_trim,flow/lib/final_trim.tcl)

$(TOP_DIR)/stamps/gds: $(TOP_DIR)/6_final.def $(SLICE_GDS) flow/lib/gds.py FORCE
	$(top_backend_stamp)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds
	$(TOP_BACKEND_ENV) $(TIME) -o $(TOP_DIR)/logs/6_gds.time $(PYTHON_EXE) flow/lib/gds.py > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }

runs/wvac_route.png: $(TOP_DIR)/6_final.odb flow/lib/image.py flow/lib/image_def.tcl
	$(call top_backend_openroad,image_route,flow/lib/image_def.tcl,STAGE=6_final)
	$(TOP_BACKEND_ENV) IMAGE=$@ $(PYTHON_EXE) flow/lib/image.py > $(TOP_DIR)/logs/image_route.log 2>&1

.PHONY: wvac-cts wvac-route_global wvac-route wvac-repair wvac-hold-eco wvac-final wvac-gds
wvac-cts: $(TOP_DIR)/4_cts.odb
wvac-route_global: $(TOP_DIR)/5_1_global_route.odb
wvac-route: $(TOP_DIR)/5_route.odb
wvac-repair: $(TOP_DIR)/5_2_repair.odb
wvac-hold-eco: $(TOP_DIR)/5_3_repair.odb
wvac-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.v
wvac-gds: $(TOP_DIR)/6_final.gds
