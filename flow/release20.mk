# Release 2.0: the 1.2 GHz grade of release 1.2
#
# Its sources are release 1.1's with the patch and the new files of
# grade1200/, and a design description of its own clocks (make r20-src). The
# flow's own targets build it in a make of their own, with the block folder
# pointed at $(R20_DIR), the design description at the 2.0 sources and the
# layout scripts' variant set to 2.0. Any flow target runs on release 2.0
# with the prefix r20-, as in make r20-place.

R20_DIR ?= $(BUILD)/$(DESIGN_TOP)_r20
R20_SRC := $(R20_DIR)/src
R20_SOURCES := $(R20_SRC)/design.json
R20_DESIGN ?= $(R20_SOURCES)
R20_SIGNOFF_CONFIG := signoff/ashtarak_gme_1200.toml
R20_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard grade1200/rtl.patch)
R20_ADDED := $(sort $(wildcard grade1200/rtl/*.sv))
R20_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(R20_PATCHES) | sort -u)
R20_CLOCKS := core_clk=0.833 axi_clk=1.666

ifndef R20_LEVEL
R20_VARIABLES = R20_LEVEL=1 R12_LEVEL=1 ECO_LEVEL=1 LAYOUT_VARIANT=2.0 BLOCK_DIR=$(R20_DIR) DESIGN_JSON=$(R20_DESIGN) \
  SIGNOFF_CONFIG=$(R20_SIGNOFF_CONFIG) POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_1200/report.json \
  FROZEN_ABSTRACT=views/1.2/$(DESIGN_TOP).lef RELEASE_VIEWS_DIR=views/2.0
R20_MAKE = $(MAKE) --no-print-directory $(R20_VARIABLES)

.PHONY: r20-src

# Sources of release 2.0
r20-src: $(R20_SOURCES)

$(R20_SRC).sha256: FORCE
	$(call stamp,patch $(R20_CLOCKS) $(R20_ADDED),$(R20_PATCHES) $(wildcard $(R20_PATCHED)) $(R20_ADDED) design.json eco/sources.py eco/bench_runs.json)

$(R20_SOURCES): $(R20_SRC).sha256
	python3 eco/sources.py --out $(R20_SRC) --design design.json $(addprefix --clock ,$(R20_CLOCKS)) \
	  $(addprefix --add ,$(R20_ADDED)) $(R20_PATCHES)

r20-%: $(R20_DESIGN)
	$(R20_MAKE) $*

include grade1200/bench.mk
endif
