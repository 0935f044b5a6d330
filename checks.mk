# PROJECT CHECKS ON THE RTL
.PHONY: xcheck latency

xcheck:
	scripts/xcheck.sh

latency:
	scripts/latency_check.sh

# OWN TARGET CHECKS ON THE LAYOUT
# They read both levels' final databases and full sign-off runs where the flow and signoff leave them,
# and fail when any of them is missing rather than start a build.
.PHONY: targets targets-placed targets-selftest

targets:
	SLICE_ODB=$(BUILD)/wvac_slice/6_final.odb TOP_ODB=$(BUILD)/wvac/6_final.odb \
	  SLICE_SIGNOFF=$(BUILD)/signoff/wvac_slice TOP_SIGNOFF=$(BUILD)/signoff/wvac scripts/check_targets.sh

targets-placed:
	scripts/check_targets.sh --placed

targets-selftest:
	scripts/check_targets.sh --selftest
