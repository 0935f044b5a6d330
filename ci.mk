# CONTINUOUS INTEGRATION
# Every step runs even when another fails. A step leaves its log in build/ci/STEP.log and its verdict in
# build/ci/STEP.result, and ci counts the verdicts at the end.
.PHONY: ci ci-steps ci-bench-wvac_slice ci-bench-wvac ci-flow-wvac_slice ci-early-wvac_slice ci-early-wvac \
  ci-floorplan-wvac_slice ci-xcheck ci-latency ci-reset-edges ci-model ci-handoff

CI_DIR := $(BUILD)/ci
CI_JOBS ?= 4
SIGNOFF_CORES ?= 4
comma := ,
CI_STEPS := bench-wvac_slice bench-wvac flow-wvac_slice early-wvac_slice early-wvac floorplan-wvac_slice xcheck latency \
  reset-edges model handoff

# $(call ci_step,NAME,COMMAND)
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "start $(1)"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$verdict > $(CI_DIR)/$(1).result; \
	echo "$$verdict  $(1)  $$(( $$(date +%s) - start )) s"; \
	if [ $$verdict = FAIL ]; then tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/summary $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(CI_JOBS) ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

# BENCH AND MUTANTS ON THE RTL
ci-bench-wvac_slice:
	$(call ci_step,bench-wvac_slice,signoff run -j $(SIGNOFF_CORES) signoff/wvac_slice.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_DIR)/signoff/bench-wvac_slice)

ci-bench-wvac:
	$(call ci_step,bench-wvac,signoff run -j $(SIGNOFF_CORES) signoff/wvac.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_DIR)/signoff/bench-wvac)

# SLICE THROUGH GLOBAL PLACEMENT
ci-flow-wvac_slice: | $(LIB_DIR)/.expanded
	$(call ci_step,flow-wvac_slice,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory wvac_slice-checks)

# EARLY SIGN-OFF
# The slice is judged on its placed database, and the top, which CI doesn't place, on its netlist.
ci-early-wvac_slice: ci-flow-wvac_slice
	$(call ci_step,early-wvac_slice,signoff run -j $(SIGNOFF_CORES) signoff/wvac_slice.toml --early $(BUILD)/wvac_slice/3_1_global_place.odb --out $(CI_DIR)/signoff/early-wvac_slice)

ci-early-wvac: | $(LIB_DIR)/.expanded
	$(call ci_step,early-wvac,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory wvac-synth && signoff run -j $(SIGNOFF_CORES) signoff/wvac.toml -D slice_views=$(BUILD)/wvac_slice/views_placed --early $(BUILD)/wvac/1_synth.v --out $(CI_DIR)/signoff/early-wvac)

# FLOORPLAN AND SCAN TARGETS
ci-floorplan-wvac_slice: ci-flow-wvac_slice
	$(call ci_step,floorplan-wvac_slice,BLOCK=wvac_slice ODB=$(BUILD)/wvac_slice/3_1_global_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)

# OWN TARGET CHECKS ON THE RTL
ci-xcheck:
	$(call ci_step,xcheck,scripts/xcheck.sh)

ci-latency:
	$(call ci_step,latency,scripts/latency_check.sh)

ci-reset-edges:
	$(call ci_step,reset-edges,scripts/reset_edges.sh)

ci-model:
	$(call ci_step,model,python3 model/test_model.py)

# HAND-OFF MANIFEST CHECK ON BAD INPUTS
ci-handoff:
	$(call ci_step,handoff,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-selftest)
