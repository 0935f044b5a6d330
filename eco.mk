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
