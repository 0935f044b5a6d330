# COMPARE-RULE ECO
# The ECO builds from a patched copy of the sources. Its designs and sign-off configurations name
# build/eco/src, so the copy stays there whatever BUILD says.
.PHONY: eco-source eco-synth

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FOLDERS := rtl tb model tests designs
ECO_INPUTS := $(sort $(shell find $(ECO_FOLDERS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_DIR)/stamps/source: $(ECO_INPUTS) $(ECO_PATCHES) eco.mk FORCE
	$(stamp)

# Patches apply in name order with no fuzz, so a hunk that has moved stops the copy instead of landing
# elsewhere. The model cases are then written again with the word rule.
$(ECO_SRC)/.patched: $(ECO_DIR)/stamps/source
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patch under eco/" >&2; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$file \
	    || { echo "$$file does not apply to the sources" >&2; exit 1; }; \
	done
	python3 $(ECO_SRC)/model/make_cases.py --rule word --out $(ECO_SRC)/tests/cases
	touch $@

eco-source: $(ECO_SRC)/.patched

# SYNTHESIS COUNT
# Yosys alone on the frozen and the patched RTL, each in its own folder, for the cell count of the ECO.
ECO_SYNTH ?= $(ECO_DIR)/synth

eco-synth: $(ECO_SRC)/.patched
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory BUILD=$(ECO_SYNTH)/frozen \
	  LIB_DIR=$(ECO_SYNTH)/lib wvac_slice-synth
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory BUILD=$(ECO_SYNTH)/patched \
	  LIB_DIR=$(ECO_SYNTH)/lib RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" wvac_slice-synth
	grep -H "cells$$" $(ECO_SYNTH)/frozen/wvac_slice/reports/synth_stat.txt \
	  $(ECO_SYNTH)/patched/wvac_slice/reports/synth_stat.txt

# LAYOUT ECO OF THE SLICE
# The patched netlist's changed cones are copied into the routed frozen slice, placed and repaired with
# every other cell locked, and only the changed nets and the unchanged nets through congested gcells are
# routed again. Each OpenROAD session is pinned at ECO_THREADS, which the stamps include.
.PHONY: eco-slice-cones eco-slice-place eco-slice-check eco-slice-estimate eco-slice-repair eco-slice-equiv eco-slice-global-route eco-slice-route eco-slice
ECO_THREADS ?= 3
ECO_OPENROAD := openroad -no_init -exit -threads $(ECO_THREADS)
ECO_SLICE := $(ECO_DIR)/wvac_slice
ECO_START := $(BUILD)/wvac_slice
ECO_NETLIST := $(ECO_SYNTH)/patched/wvac_slice/1_synth.v
ECO_ENV = $(wvac_slice_ENV) BLOCK_DIR=$(ECO_SLICE) THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) \
  MACRO_LIBS_FF="$(MACRO_LIBS_wvac_slice)" MACRO_LIBS_TT="$(MACRO_LIBS_wvac_slice)"
ECO_BASE = $(wvac_slice_COMMON) flow/lib/corners.tcl flow/lib/eco_nets.tcl
ECO_COMMON = $(ECO_BASE) flow/wvac_slice/eco.tcl

# $(call eco_stamp[,FILES]) also hashes FILES, which are read but not made here. The frozen slice's
# routed database is one: the ECO starts from it as signed off and must never rebuild it.
define eco_stamp
	@mkdir -p $(@D)
	@{ echo "THREADS=$(ECO_THREADS)"; sha256sum $(filter-out FORCE,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(call eco_openroad,LOG,STEP[,VARIABLES[,SCRIPT]])
define eco_openroad
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	$(ECO_ENV) ECO_STEP=$(2) $(3) $(TIME) -o $(ECO_SLICE)/logs/$(1).time $(ECO_OPENROAD) $(or $(4),flow/wvac_slice/eco.tcl) \
	  > $(ECO_SLICE)/logs/$(1).log 2>&1 || { tail -20 $(ECO_SLICE)/logs/$(1).log; exit 1; }
endef

# PATCHED NETLIST
# The synthesis runs in its own build folder as in eco-synth, and Yosys is run again only when that
# folder's stamp changes. The stamp here follows the netlist's content.
$(ECO_SLICE)/stamps/synth: FORCE | $(ECO_SRC)/.patched
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory BUILD=$(ECO_SYNTH)/patched THREADS=$(ECO_THREADS) \
	  LIB_DIR=$(ECO_SYNTH)/lib RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))" wvac_slice-synth
	$(call eco_stamp,$(ECO_NETLIST))
$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/stamps/synth
	cp $(ECO_NETLIST) $@

# CONES
# The cone finder proves with z3 every match that rests on simulation.
$(ECO_SLICE)/stamps/netlist: $(ECO_COMMON) FORCE
	$(call eco_stamp,$(ECO_START)/6_final.odb)
$(ECO_SLICE)/6_0_start.txt: $(ECO_SLICE)/stamps/netlist
	$(call eco_openroad,6_0_netlist,netlist)

$(ECO_SLICE)/stamps/cones: $(ECO_SLICE)/1_synth.v $(ECO_SLICE)/6_0_start.txt flow/lib/eco_cones.py FORCE
	$(eco_stamp)
$(ECO_SLICE)/eco_edits.txt: $(ECO_SLICE)/stamps/cones
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports $(ECO_SLICE)/proof
	$(TIME) -o $(ECO_SLICE)/logs/6_0_cones.time python3 flow/lib/eco_cones.py \
	  --liberty $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib)) --netlist $(ECO_SLICE)/1_synth.v \
	  --start $(ECO_SLICE)/6_0_start.txt --edits $@ --report $(ECO_SLICE)/reports/eco_cones.txt \
	  --proofs $(ECO_SLICE)/proof --ignore 'scan_out*' > $(ECO_SLICE)/logs/6_0_cones.log 2>&1 \
	  || { tail -20 $(ECO_SLICE)/logs/6_0_cones.log; exit 1; }

# EDIT AND PLACEMENT
$(ECO_SLICE)/stamps/edit: $(ECO_SLICE)/eco_edits.txt $(ECO_COMMON) FORCE
	$(call eco_stamp,$(ECO_START)/6_final.odb)
$(ECO_SLICE)/6_2_place.odb: $(ECO_SLICE)/stamps/edit
	$(call eco_openroad,6_1_edit,edit)

# CHECK OF THE EDITS
# The cone finder, run again on the placed database, must find nothing left to change.
$(ECO_SLICE)/6_0_6_2_place.txt: $(ECO_SLICE)/6_2_place.odb
	$(call eco_openroad,6_2_netlist,netlist,ECO_LIST=6_2_place)
$(ECO_SLICE)/reports/eco_recheck.txt: $(ECO_SLICE)/6_0_6_2_place.txt $(ECO_SLICE)/1_synth.v flow/lib/eco_cones.py
	$(TIME) -o $(ECO_SLICE)/logs/6_2_recheck.time python3 flow/lib/eco_cones.py \
	  --liberty $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib)) --netlist $(ECO_SLICE)/1_synth.v \
	  --start $(ECO_SLICE)/6_0_6_2_place.txt --edits $(ECO_SLICE)/recheck_edits.txt --report $@.new \
	  --proofs $(ECO_SLICE)/proof_recheck --ignore 'scan_out*' --expect-equal > $(ECO_SLICE)/logs/6_2_recheck.log 2>&1 \
	  || { tail -20 $(ECO_SLICE)/logs/6_2_recheck.log; exit 1; }
	mv $@.new $@

# EQUIVALENCE
# Yosys compares the placed netlist with the patched synthesis netlist, flip-flop by flip-flop.
$(ECO_SLICE)/6_2_place.v: $(ECO_SLICE)/6_2_place.odb
	$(call eco_openroad,6_2_verilog,netlist,ECO_LIST=6_2_place ECO_VERILOG=1)
$(ECO_SLICE)/reports/eco_equiv.txt: $(ECO_SLICE)/6_2_place.v $(ECO_SLICE)/1_synth.v flow/lib/eco_equiv.tcl
	LIB_DIR=$(LIB_DIR) MACRO_LIBS_SS="$(MACRO_LIBS_wvac_slice)" EQUIV_GOLD=$(ECO_SLICE)/1_synth.v \
	  EQUIV_GATE=$(ECO_SLICE)/6_2_place.v EQUIV_REPORT=$@.new $(TIME) -o $(ECO_SLICE)/logs/6_2_equiv.time \
	  yosys -q -l $(ECO_SLICE)/logs/6_2_equiv.log -c flow/lib/eco_equiv.tcl || { tail -20 $(ECO_SLICE)/logs/6_2_equiv.log; exit 1; }
	mv $@.new $@

# Both sides on placement estimates, for a first look before routing.
$(ECO_SLICE)/reports/eco_estimate_after.txt: $(ECO_SLICE)/6_2_place.odb
	$(call eco_openroad,6_2_estimate_before,report,ECO_SIDE=before ECO_ESTIMATE=placement)
	$(call eco_openroad,6_2_estimate_after,report,ECO_SIDE=after ECO_ESTIMATE=placement)

# REPAIR ROUND
# Sizing and buffering on placement estimates, with the start cells locked around the legalization.
$(ECO_SLICE)/stamps/repair: $(ECO_SLICE)/6_2_place.odb $(ECO_SLICE)/eco_edits.txt $(ECO_BASE) flow/wvac_slice/eco_repair.tcl \
    flow/wvac_slice/cts.tcl flow/wvac_slice/repair.tcl FORCE
	$(eco_stamp)
$(ECO_SLICE)/6_3_repair.odb: $(ECO_SLICE)/stamps/repair
	$(call eco_openroad,6_3_repair,repair,,flow/wvac_slice/eco_repair.tcl)

# GLOBAL ROUTE
$(ECO_SLICE)/stamps/global_route: $(ECO_SLICE)/6_3_repair.odb $(ECO_COMMON) flow/lib/eco_congestion.tcl flow/wvac_slice/route.tcl FORCE
	$(eco_stamp)
$(ECO_SLICE)/6_4_global_route.odb: $(ECO_SLICE)/stamps/global_route
	$(call eco_openroad,6_4_global_route,global_route)

# DETAILED ROUTE
# A session that ends with code 3 has listed unchanged nets that lost their wires to pin access
# (DRT-1231), and is run again, twice at most.
$(ECO_SLICE)/stamps/route: $(ECO_SLICE)/6_4_global_route.odb $(ECO_COMMON) FORCE
	$(eco_stamp)
$(ECO_SLICE)/6_5_route.odb: $(ECO_SLICE)/stamps/route
	@rm -f $(ECO_SLICE)/reports/eco_reroute.txt
	@for attempt in 1 2 3; do \
	  echo "ECO route, attempt $$attempt"; \
	  status=0; $(ECO_ENV) ECO_STEP=route $(TIME) -o $(ECO_SLICE)/logs/6_5_route$$attempt.time $(ECO_OPENROAD) \
	    flow/wvac_slice/eco.tcl > $(ECO_SLICE)/logs/6_5_route$$attempt.log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] && exit 0; \
	  [ $$status -eq 3 ] || { tail -20 $(ECO_SLICE)/logs/6_5_route$$attempt.log; exit 1; }; \
	done; echo "the ECO route still stopped on pin access after three attempts"; exit 1

# FILL, EXTRACTION AND TIMING
# Extraction has a session of its own, because it rewrites the wires of the database it reads.
$(ECO_SLICE)/stamps/final: $(ECO_SLICE)/6_5_route.odb $(ECO_COMMON) FORCE
	$(eco_stamp)
$(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.v $(ECO_SLICE)/6_final.def &: $(ECO_SLICE)/stamps/final
	$(call eco_openroad,6_final,final)
$(ECO_SLICE)/6_final.spef: $(ECO_SLICE)/6_final.odb
	$(call eco_openroad,6_extract,extract)
$(ECO_SLICE)/stamps/report: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final.spef $(ECO_COMMON) FORCE
	$(call eco_stamp,$(ECO_START)/6_final.odb $(ECO_START)/6_final.spef)
$(ECO_SLICE)/reports/eco_timing_after.txt: $(ECO_SLICE)/stamps/report
	$(call eco_openroad,6_report_before,report,ECO_SIDE=before)
	$(call eco_openroad,6_report_after,report,ECO_SIDE=after)

eco-slice-cones: $(ECO_SLICE)/eco_edits.txt
eco-slice-place: $(ECO_SLICE)/6_2_place.odb
eco-slice-check: $(ECO_SLICE)/reports/eco_recheck.txt
eco-slice-estimate: $(ECO_SLICE)/reports/eco_estimate_after.txt
eco-slice-repair: $(ECO_SLICE)/6_3_repair.odb
eco-slice-equiv: $(ECO_SLICE)/reports/eco_equiv.txt
eco-slice-global-route: $(ECO_SLICE)/6_4_global_route.odb
eco-slice-route: $(ECO_SLICE)/6_5_route.odb
eco-slice: $(ECO_SLICE)/reports/eco_timing_after.txt

# RE-PLACED ECO OF THE SLICE
# The edit in place asks about half again the slice's M3 demand in rows whose placement stays locked, and
# none of its routes converged (runs/eco_layout.rst). This form runs the slice's own flow, from synthesis
# to its final views, on the patched RTL in the frozen floorplan: outline, pins, pin order, macros and power
# grid come from the same scripts, and placement, clock tree and routes are built again. It has a build
# folder of its own, and its sessions are pinned at ECO_FLOW_THREADS.
.PHONY: eco-slice-replace
ECO_FLOW := $(ECO_DIR)/replace
ECO_FLOW_THREADS ?= 6
ECO_FLOW_SLICE := $(ECO_FLOW)/wvac_slice
ECO_FLOW_FILES := $(addprefix $(ECO_FLOW_SLICE)/6_final,.odb .gds .v .spef) \
  $(addprefix $(ECO_FLOW_SLICE)/views/wvac_slice,.lef _SS.lib _TT.lib _FF.lib)
# The slice's floorplan sizes the core from the synthesized cells at 48%, which for the patched netlist gave
# 195.264 x 99.36 um instead of the frozen 187.056 x 95.04 um, so the core is held at the frozen slice's.
ECO_SLICE_CORE_UM := 186.192 92.88
eco-slice-replace: $(ECO_SRC)/.patched
	SLICE_CORE_UM="$(ECO_SLICE_CORE_UM)" $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory BUILD=$(ECO_FLOW) THREADS=$(ECO_FLOW_THREADS) \
	  BACKEND_THREADS=$(ECO_FLOW_THREADS) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | LC_ALL=C sort | paste -sd' ')" wvac_slice-final
# The patched files are listed by the shell, since make may have read the folder before the copy was made.
# Stages that read the ECO slice's files ask the flow above for them; the flow's stamps decide what runs.
# Inside that flow, where BUILD is the ECO's folder, these files have the slice's own rules.
ifneq ($(BUILD),$(ECO_FLOW))
$(ECO_FLOW_FILES) &: eco-slice-replace
	@:
endif

# TOP ON THE RE-PLACED ECO SLICE
# The ECO keeps the slice's ports, pins, pin order and outline, so the top keeps its frozen layout: its
# database, netlists and parasitics are copied from the frozen top, and its GDS is merged again with the
# ECO slice's layout. Its sign-off (signoff/wvac_eco.toml) times it on the ECO slice's views. The frozen
# top's files are hashed into the stamp but are not prerequisites, so the ECO never rebuilds the top.
.PHONY: eco-top
ECO_TOP := $(ECO_DIR)/wvac
ECO_TOP_FROM := $(addprefix $(BUILD)/wvac/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef)
$(ECO_TOP)/stamps/gds: $(ECO_FLOW_SLICE)/6_final.gds $(ECO_FLOW_SLICE)/views/wvac_slice.lef flow/lib/gds.py eco.mk FORCE
	$(call eco_stamp,$(ECO_TOP_FROM))
$(addprefix $(ECO_TOP)/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) &: $(ECO_TOP)/stamps/gds
	@mkdir -p $(ECO_TOP)/logs
	cp $(ECO_TOP_FROM) $(ECO_TOP)/
	cmp -s $(ECO_FLOW_SLICE)/views/wvac_slice.lef $(BUILD)/wvac_slice/views/wvac_slice.lef \
	  || echo "note: the ECO slice's abstract differs from the frozen slice's in its text" >&2
	$(wvac_ENV) BLOCK_DIR=$(ECO_TOP) MACRO_LEFS="$(ECO_FLOW_SLICE)/views/wvac_slice.lef" \
	  MACRO_GDS="$(ECO_FLOW_SLICE)/6_final.gds" $(TIME) -o $(ECO_TOP)/logs/6_gds.time $(PYTHON_EXE) flow/lib/gds.py \
	  > $(ECO_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1; }
eco-top: $(ECO_TOP)/6_final.gds

# FROZEN TOP, OWN CHECK
# The ECO changes nothing of the top's own layout, so the ECO top's database is the frozen top's,
# copied, and the sign-off's frozen check stops on it ("frozen.start is the final layout itself")
# instead of comparing. This check stands in while that item is pending: the ECO top's database,
# DEF, netlists and parasitics are byte for byte the frozen top's. It fails on a missing or differing
# file.
.PHONY: eco-top-frozen
ECO_TOP_FROZEN_FILES := 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef
eco-top-frozen:
	@for file in $(ECO_TOP_FROZEN_FILES); do \
	  cmp $(BUILD)/wvac/$$file $(ECO_TOP)/$$file || { echo "eco-top-frozen: $$file differs from the frozen top's or is missing" >&2; exit 1; }; \
	done; echo "eco-top-frozen: $(words $(ECO_TOP_FROZEN_FILES)) files equal to the frozen top's"
