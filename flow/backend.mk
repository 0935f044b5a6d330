# SLICE BACK END
# Clock tree, routing, fill and GDS of the slice, then its views for the top from the routed block.
# These runs are pinned at their own thread count, which is hashed into their stamps.
BACKEND_THREADS ?= 6
BACKEND_OPENROAD := openroad -no_init -exit -threads $(BACKEND_THREADS)
SLICE_DIR := $(BUILD)/wvac_slice
SLICE_BACKEND_ENV := $(wvac_slice_ENV) THREADS=$(BACKEND_THREADS) \
  MACRO_LIBS_FF="$(MACRO_LIBS_wvac_slice)" MACRO_LIBS_TT="$(MACRO_LIBS_wvac_slice)"

define backend_stamp
	@mkdir -p $(@D)
	@{ echo "THREADS=$(BACKEND_THREADS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call backend_openroad,LOG,SCRIPT[,VARIABLES])
define backend_openroad
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	$(SLICE_BACKEND_ENV) $(3) $(TIME) -o $(SLICE_DIR)/logs/$(1).time $(BACKEND_OPENROAD) $(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/$(1).log; exit 1; }
endef

# CLOCK TREE
$(SLICE_DIR)/stamps/cts: $(SLICE_DIR)/3_place.odb $(wvac_slice_COMMON) flow/lib/cts.tcl flow/lib/clock_leaves.tcl flow/lib/clock_gates.tcl flow/lib/macro_clocks.tcl flow/lib/corners.tcl \
    flow/lib/report.tcl flow/wvac_slice/cts.tcl FORCE
	$(backend_stamp)
$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/stamps/cts
	$(call backend_openroad,4_cts,flow/lib/cts.tcl)

# VIEWS OF THE CLOCK TREE STAGE
# Slow and fast timing models of the slice with its clock tree built, on placement parasitics, each in a session of
# its own. The top's clock tree, global route and detailed route are built on them, beside the slice's routing, so
# that a whole build fits its schedule; the top's post-route repair and every stage after it read the routed views.
$(SLICE_DIR)/stamps/cts_views: $(SLICE_DIR)/4_cts.odb $(wvac_slice_COMMON) flow/lib/final_views.tcl FORCE
	$(backend_stamp)
SLICE_CTS_VIEWS := $(addprefix $(SLICE_DIR)/views_cts/wvac_slice,_SS.lib _FF.lib)
$(SLICE_CTS_VIEWS) &: $(SLICE_DIR)/stamps/cts_views
	@mkdir -p $(SLICE_DIR)/views_cts
	$(call backend_openroad,views_cts_SS,flow/lib/final_views.tcl,CORNER=SS VIEW_STAGE=cts)
	$(call backend_openroad,views_cts_FF,flow/lib/final_views.tcl,CORNER=FF VIEW_STAGE=cts)

# ROUTING
# Global route and repair on its parasitics, judged before the detailed route is started.
$(SLICE_DIR)/stamps/global_route: $(SLICE_DIR)/4_cts.odb $(wvac_slice_COMMON) flow/lib/global_route_repair.tcl \
    flow/lib/corners.tcl flow/wvac_slice/cts.tcl flow/wvac_slice/route.tcl FORCE
	$(backend_stamp)
$(SLICE_DIR)/5_1_global_route.odb: $(SLICE_DIR)/stamps/global_route
	$(call backend_openroad,5_1_global_route,flow/lib/global_route_repair.tcl)

$(SLICE_DIR)/stamps/route: $(SLICE_DIR)/5_1_global_route.odb $(wvac_slice_COMMON) flow/lib/route.tcl FORCE
	$(backend_stamp)
$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/stamps/route
	$(call backend_openroad,5_route,flow/lib/route.tcl)

# POST-ROUTE REPAIR
# Repair on the routed slice's extracted parasitics, then an incremental detailed route. The
# extraction has a session of its own, because it rewrites the wires of the database it reads. A
# route session that ends with code 3 has listed nets to reroute and is run again. Each attempt can
# find new pins of unchanged cells with no new or moved neighbour, so after three every signal net is
# routed again on the guides that the database keeps (flow/lib/full_route.tcl).
REPAIR_ROUTE_ATTEMPTS := 1 2 3
# The incremental route gives the new and moved cells real wires and costs some of the repair's
# slack, so a second round repairs the first round's routed database on its own extraction.
REPAIR_INPUTS := $(wvac_slice_COMMON) flow/lib/post_route_repair.tcl flow/lib/full_route.tcl flow/lib/clock_leaves.tcl flow/lib/corners.tcl flow/wvac_slice/cts.tcl flow/wvac_slice/route.tcl \
  flow/wvac_slice/repair.tcl
$(SLICE_DIR)/stamps/repair: $(SLICE_DIR)/5_route.odb $(REPAIR_INPUTS) FORCE
	$(backend_stamp)
$(SLICE_DIR)/stamps/repair2: $(SLICE_DIR)/5_2_repair.odb $(REPAIR_INPUTS) FORCE
	$(backend_stamp)
$(SLICE_DIR)/5_2_repair.odb: REPAIR_ROUND := 1
$(SLICE_DIR)/5_2_repair.odb: $(SLICE_DIR)/stamps/repair
$(SLICE_DIR)/5_3_repair.odb: REPAIR_ROUND := 2
$(SLICE_DIR)/5_3_repair.odb: $(SLICE_DIR)/stamps/repair2
$(SLICE_DIR)/5_2_repair.odb $(SLICE_DIR)/5_3_repair.odb:
	$(call backend_openroad,$(basename $(@F))_extract,flow/lib/post_route_repair.tcl,REPAIR_STEP=extract REPAIR_ROUND=$(REPAIR_ROUND))
	$(call backend_openroad,$(basename $(@F))_repair,flow/lib/post_route_repair.tcl,REPAIR_STEP=repair REPAIR_ROUND=$(REPAIR_ROUND))
	@rm -f $(SLICE_DIR)/reports/repair$(filter-out 1,$(REPAIR_ROUND))_reroute.txt
	@for attempt in $(REPAIR_ROUTE_ATTEMPTS); do \
	  echo "post-route repair round $(REPAIR_ROUND) route, attempt $$attempt"; \
	  status=0; $(SLICE_BACKEND_ENV) REPAIR_STEP=route REPAIR_ROUND=$(REPAIR_ROUND) $(TIME) -o $(SLICE_DIR)/logs/$(basename $(@F))_route$$attempt.time \
	    $(BACKEND_OPENROAD) flow/lib/post_route_repair.tcl > $(SLICE_DIR)/logs/$(basename $(@F))_route$$attempt.log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] && exit 0; \
	  [ $$status -eq 3 ] || { tail -20 $(SLICE_DIR)/logs/$(basename $(@F))_route$$attempt.log; exit 1; }; \
	done; echo "the post-route repair's route stopped on pin access $(words $(REPAIR_ROUTE_ATTEMPTS)) times; routing every net again"; \
	$(SLICE_BACKEND_ENV) REPAIR_ROUND=$(REPAIR_ROUND) $(TIME) -o $(SLICE_DIR)/logs/$(basename $(@F))_route_full.time \
	  $(BACKEND_OPENROAD) flow/lib/full_route.tcl > $(SLICE_DIR)/logs/$(basename $(@F))_route_full.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/$(basename $(@F))_route_full.log; exit 1; }

# FILL, FINAL DATABASE AND GDS
# The final database then gets its threshold trim, which changes no wire.
# SLICE_FINAL_SOURCE = repair takes the second post-route repair round's database to the final stage. The finish
# script reads 5_route.odb in its block folder, so it then runs in a folder of its own, where that name links to
# the repaired database, and its results are moved up.
SLICE_FINAL_SOURCE ?= repair
SLICE_FINAL_DB_route := $(SLICE_DIR)/5_route.odb
SLICE_FINAL_DB_repair := $(SLICE_DIR)/5_3_repair.odb
SLICE_FINAL_DIR := $(SLICE_DIR)/final_from_$(SLICE_FINAL_SOURCE)
$(if $(SLICE_FINAL_DB_$(SLICE_FINAL_SOURCE)),,$(error SLICE_FINAL_SOURCE must be route or repair, not $(SLICE_FINAL_SOURCE)))

$(SLICE_DIR)/stamps/final: $(SLICE_FINAL_DB_$(SLICE_FINAL_SOURCE)) $(wvac_slice_COMMON) flow/lib/finish.tcl flow/lib/corners.tcl \
    flow/lib/final_trim.tcl flow/wvac_slice/repair.tcl FORCE
	$(backend_stamp)
$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef &: $(SLICE_DIR)/stamps/final
ifeq ($(SLICE_FINAL_SOURCE),route)
	$(call backend_openroad,6_final,flow/lib/finish.tcl)
else
	@rm -rf $(SLICE_FINAL_DIR) && mkdir -p $(SLICE_FINAL_DIR) $(SLICE_DIR)/reports
	@ln -s ../$(notdir $(SLICE_FINAL_DB_$(SLICE_FINAL_SOURCE))) $(SLICE_FINAL_DIR)/5_route.odb
	@ln -s ../reports $(SLICE_FINAL_DIR)/reports
	$(call backend_openroad,6_final,flow/lib/finish.tcl,BLOCK_DIR=$(SLICE_FINAL_DIR))
	mv $(SLICE_FINAL_DIR)/6_final.odb $(SLICE_FINAL_DIR)/6_final.def $(SLICE_FINAL_DIR)/6_final.v $(SLICE_FINAL_DIR)/6_final.spef $(SLICE_DIR)/
endif
	$(call backend_openroad,6_final_trim,flow/lib/final_trim.tcl)

$(SLICE_DIR)/stamps/gds: $(SLICE_DIR)/6_final.def flow/lib/gds.py FORCE
	$(backend_stamp)
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/stamps/gds
	$(SLICE_BACKEND_ENV) $(TIME) -o $(SLICE_DIR)/logs/6_gds.time $(PYTHON_EXE) flow/lib/gds.py > $(SLICE_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/6_gds.log; exit 1; }

# VIEWS FOR THE TOP
# Each corner's timing model is written in a session of its own, because with several corners
# loaded every model gets the slow corner's clock-to-output.
$(SLICE_DIR)/stamps/final_views: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(wvac_slice_COMMON) \
    flow/lib/final_views.tcl flow/lib/abstract.tcl FORCE
	$(backend_stamp)
SLICE_FINAL_VIEWS := $(addprefix $(SLICE_DIR)/views/wvac_slice,.lef _SS.lib _TT.lib _FF.lib)
$(SLICE_FINAL_VIEWS) &: $(SLICE_DIR)/stamps/final_views
	@mkdir -p $(SLICE_DIR)/views
	$(call backend_openroad,views_final_SS,flow/lib/final_views.tcl,CORNER=SS)
	$(call backend_openroad,views_final_TT,flow/lib/final_views.tcl,CORNER=TT)
	$(call backend_openroad,views_final_FF,flow/lib/final_views.tcl,CORNER=FF)

runs/wvac_slice_route.png: $(SLICE_DIR)/6_final.odb flow/lib/image.py flow/lib/image_def.tcl
	$(call backend_openroad,image_route,flow/lib/image_def.tcl,STAGE=6_final)
	$(SLICE_BACKEND_ENV) IMAGE=$@ $(PYTHON_EXE) flow/lib/image.py > $(SLICE_DIR)/logs/image_route.log 2>&1

.PHONY: wvac_slice-cts wvac_slice-cts-views wvac_slice-global_route wvac_slice-route wvac_slice-repair wvac_slice-final wvac_slice-final-views
wvac_slice-cts: $(SLICE_DIR)/4_cts.odb
wvac_slice-cts-views: $(SLICE_CTS_VIEWS)
wvac_slice-global_route: $(SLICE_DIR)/5_1_global_route.odb
wvac_slice-route: $(SLICE_DIR)/5_route.odb
wvac_slice-repair: $(SLICE_DIR)/5_3_repair.odb
wvac_slice-final-views: $(SLICE_FINAL_VIEWS)
wvac_slice-final: $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.v wvac_slice-final-views
