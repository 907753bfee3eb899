# Release 2.0: the 1.2 GHz grade of release 1.2
#
# Its sources are release 1.1's with the patch and the new files of
# grade1200/, and a design description of its own clocks (make r20-src).
# Its unit benches run on them. Its layout is built and signed off at
# commit ca863fb, whose layout scripts it needs.

R20_DIR ?= $(BUILD)/$(DESIGN_TOP)_r20
R20_SRC := $(R20_DIR)/src
R20_SOURCES := $(R20_SRC)/design.json
R20_DESIGN ?= $(R20_SOURCES)
R20_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard grade1200/rtl.patch)
R20_ADDED := $(sort $(wildcard grade1200/rtl/*.sv))
R20_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(R20_PATCHES) | sort -u)
R20_CLOCKS := core_clk=0.833 axi_clk=1.666

ifndef R20_LEVEL
.PHONY: r20-src

# Sources of release 2.0
r20-src: $(R20_SOURCES)

$(R20_SRC).sha256: FORCE
	$(call stamp,patch $(R20_CLOCKS) $(R20_ADDED),$(R20_PATCHES) $(wildcard $(R20_PATCHED)) $(R20_ADDED) design.json eco/sources.py eco/bench_runs.json)

$(R20_SOURCES): $(R20_SRC).sha256
	python3 eco/sources.py --out $(R20_SRC) --design design.json $(addprefix --clock ,$(R20_CLOCKS)) \
	  $(addprefix --add ,$(R20_ADDED)) $(R20_PATCHES)

include grade1200/bench.mk
endif
