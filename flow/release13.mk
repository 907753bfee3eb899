# Release 1.3: release 1.2 readied for metal-only fixes
#
# Its sources are release 1.1's with the patch and the new file of
# release13/, which take the ID's revision byte from tie cells (make
# r13-src). The flow's own targets build it in a make of their own, with the
# block folder pointed at $(R13_DIR), the design description at the 1.3
# sources and the layout scripts' variant set to 1.3, which adds the spare
# cells and the decap cells to release 1.2's layout. Any flow target runs on
# release 1.3 with the prefix r13-, as in make r13-place.

R13_DIR ?= $(BUILD)/$(DESIGN_TOP)_r13
R13_SRC := $(R13_DIR)/src
R13_SOURCES := $(R13_SRC)/design.json
R13_DESIGN ?= $(R13_SOURCES)
R13_SIGNOFF_CONFIG := signoff/ashtarak_gme_r13.toml
R13_PATCHES := eco/rtl.patch eco/tb.patch release13/rtl.patch
R13_ADDED := $(sort $(wildcard release13/rtl/*.sv))
R13_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(R13_PATCHES) | sort -u)

ifndef R13_LEVEL
R13_VARIABLES = R13_LEVEL=1 R20_LEVEL=1 R12_LEVEL=1 ECO_LEVEL=1 LAYOUT_VARIANT=1.3 BLOCK_DIR=$(R13_DIR) DESIGN_JSON=$(R13_DESIGN) \
  SIGNOFF_CONFIG=$(R13_SIGNOFF_CONFIG) POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_r13/report.json \
  FROZEN_ABSTRACT=views/1.2/$(DESIGN_TOP).lef RELEASE_VIEWS_DIR=views/1.3 EQUIV_DESIGN=$(ECO_DESIGN)
R13_MAKE = $(MAKE) --no-print-directory $(R13_VARIABLES)

.PHONY: r13-src

# Sources of release 1.3
r13-src: $(R13_SOURCES)

$(R13_SRC).sha256: FORCE
	$(call stamp,patch $(R13_ADDED),$(R13_PATCHES) $(wildcard $(R13_PATCHED)) $(R13_ADDED) design.json eco/sources.py eco/bench_runs.json)

$(R13_SOURCES): $(R13_SRC).sha256
	python3 eco/sources.py --out $(R13_SRC) --design design.json $(addprefix --add ,$(R13_ADDED)) $(R13_PATCHES)

r13-%: $(R13_DESIGN) eco-src
	$(R13_MAKE) $*

endif
