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
#   views/   the hand-off views of release 1.1, by flow/views.tcl, kept in
#            views/1.1/

ECO_DIR := $(BUILD)/$(DESIGN_TOP)_eco
ECO_BASE_DESIGN := design.json
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_SIGNOFF_CONFIG := signoff/ashtarak_gme_eco.toml
ECO_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)

include eco/bench.mk

# Rules of the top make only
# The ECO's checks rerun the flow's own targets in a make of their own, with
# BLOCK_DIR pointed at release 1.1's folder and ECO_LEVEL set, where these
# rules would take the place of the flow's.
ifndef ECO_LEVEL
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 BLOCK_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN)

.PHONY: eco-src eco-synth

# Patched sources
eco-src: $(ECO_DESIGN)

$(ECO_SRC).sha256: FORCE
	$(call stamp,patch,$(ECO_PATCHES) $(wildcard $(ECO_PATCHED)) $(ECO_BASE_DESIGN) eco/sources.py eco/bench_runs.json)

$(ECO_DESIGN): $(ECO_SRC).sha256
	python3 eco/sources.py --out $(ECO_SRC) --design $(ECO_BASE_DESIGN) $(ECO_PATCHES)

# The patched RTL synthesized by the flow's own rule, with the block folder
# and the design description pointed at release 1.1's
eco-synth: $(ECO_DIR)/synth/synth.v

# Read data patch, synthesized by the flow's synthesis script
ECO_READ_PATCH := $(ECO_DIR)/read_patch/synth.v

$(ECO_DIR)/read_patch/inputs.sha256: FORCE
	$(call stamp,$(SYNTHESIS_VERSION),eco/read_patch.sv eco/read_patch.sdc tools/synth.tcl)

$(ECO_READ_PATCH): $(ECO_DIR)/read_patch/inputs.sha256
	printf '%s\n' $(abspath eco/read_patch.sv) > $(@D)/rtl.f
	$(call synthesize,eco_read_patch,$(@D)/rtl.f,eco/read_patch.sdc,$(@D),$(@D)/synth.log) \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	sed -n '/^cells\|^registers\|^area/s/^/Read patch: /p' $(@D)/reports/results.txt

# Cells and connections of the patch
ECO_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_PATCH_CELLS := $(ECO_DIR)/patch/patch_cells.tcl

$(ECO_PATCH_CELLS): $(ECO_DIR)/synth/synth.v $(BLOCK_DIR)/synth/synth.v $(ECO_READ_PATCH) eco/patch_cells.py
	@mkdir -p $(@D)
	python3 eco/patch_cells.py --patched $(ECO_DIR)/synth/synth.v --start $(BLOCK_DIR)/synth/synth.v \
	  --read-patch $(ECO_READ_PATCH) --lef $(ECO_CELL_LEFS) --out $@ | tee $(@D)/patch_cells.log

$(ECO_DIR)/synth/synth.v: $(ECO_DESIGN) FORCE
	$(ECO_MAKE) synth

# ECO on the routed 1.0 database
.PHONY: eco-route
eco-route: $(ECO_DIR)/route/route.odb

$(ECO_DIR)/route/inputs.sha256: $(BLOCK_DIR)/route/route.odb $(ECO_PATCH_CELLS) FORCE
	$(call stamp,$(LAYOUT_VERSION),$(BLOCK_DIR)/route/route.odb $(ECO_PATCH_CELLS) eco/eco.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS))

$(ECO_DIR)/route/route.odb: $(ECO_DIR)/route/inputs.sha256
	START_DB=$(abspath $(BLOCK_DIR)/route/route.odb) PATCH_CELLS=$(abspath $(ECO_PATCH_CELLS)) BUILD_DIR=$(abspath $(ECO_DIR)) \
	  $(call lay_out,eco/eco.tcl,$(@D)/eco.log) || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "^ECO:" $(@D)/eco.log

endif

# Release 1.1 through the flow's own targets
# The flow's finish, GDS, view and check targets run on release 1.1's folder
# in a make of their own, which takes the ECO's routed database as it is.
ifndef ECO_LEVEL
ECO_ROUTED := $(ECO_DIR)/route/route.odb
ECO_CHECK_VARIABLES := ECO_LEVEL=1 BLOCK_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) OLD_FILES=$(ECO_ROUTED) \
  SCAN_LAYOUT=$(ECO_ROUTED) SCAN_CHAINS_LOG=$(ECO_DIR)/route/eco.log XPROP_NETLIST=$(ECO_DIR)/final/final.v \
  POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_eco/report.json RELEASE_VIEWS_DIR=views/1.1
ECO_FLOW = $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) -o $(ECO_ROUTED)

.PHONY: eco-gds eco-views eco-checks eco-release-views eco-picture

eco-gds: $(ECO_ROUTED)
	$(ECO_FLOW) gds

eco-views: eco-gds
	$(ECO_FLOW) views

eco-checks: eco-gds
	$(ECO_FLOW) final-checks

eco-release-views: eco-views
	$(ECO_FLOW) release-views

eco-picture: eco-gds
	$(ECO_FLOW) picture
endif
