# Release 1.1 sources
#
# Release 1.1's sources are release 1.0's with the patches of eco/ applied,
# and every later release starts from them. Its unit benches run on them.
# The functional ECO that built release 1.1 on release 1.0's routed
# database (eco/eco.tcl) runs at commit ca863fb.

ECO_DIR := $(BUILD)/$(DESIGN_TOP)_eco
ECO_BASE_DESIGN := design.json
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)

include eco/bench.mk

ifndef ECO_LEVEL
.PHONY: eco-src

# Patched sources
eco-src: $(ECO_DESIGN)

$(ECO_SRC).sha256: FORCE
	$(call stamp,patch,$(ECO_PATCHES) $(wildcard $(ECO_PATCHED)) $(ECO_BASE_DESIGN) eco/sources.py eco/bench_runs.json)

$(ECO_DESIGN): $(ECO_SRC).sha256
	python3 eco/sources.py --out $(ECO_SRC) --design $(ECO_BASE_DESIGN) $(ECO_PATCHES)
endif
