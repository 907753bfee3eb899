# Release 1.1: a functional ECO on the routed database of release 1.0
#
# Release 1.0's sources and layout scripts are left as they are, so that the
# targets of the flow still rebuild release 1.0. Release 1.1 is built from
# them in $(ECO_DIR):
#   src/     release 1.0's sources with the patches of eco/ applied
#   synth/   the patched RTL synthesized by the same script (the reference
#            netlist of the equivalence check)
#   start/   the routed 1.0 database as DEF, the start of the frozen check
#   route/   the routed 1.0 database with the ECO's cells placed and routed
#   final/   fill, extraction, final netlist, SPEF and GDS, by flow/finish.tcl
#   views/   the hand-off views of release 1.1, by flow/views.tcl

ECO_DIR := $(BUILD)/$(DESIGN_TOP)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_SIGNOFF_CONFIG := signoff/ashtarak_gme_eco.toml
ECO_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)

.PHONY: eco-src eco-synth

# Patched sources
eco-src: $(ECO_DESIGN)

$(ECO_SRC).sha256: FORCE
	$(call stamp,patch,$(ECO_PATCHES) $(wildcard $(ECO_PATCHED)) $(DESIGN_JSON) eco/sources.py eco/bench_runs.json)

$(ECO_DESIGN): $(ECO_SRC).sha256
	python3 eco/sources.py --out $(ECO_SRC) --design $(DESIGN_JSON) $(ECO_PATCHES)

# The patched RTL synthesized by the flow's own rule, with the block folder
# and the design description pointed at release 1.1's
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BLOCK_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN)
