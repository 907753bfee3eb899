# Ashtarak-GME build

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/ashtarak_gme.toml

include flow/flow.mk
include scripts/simulation.mk
include tools/equiv.mk
include eco/eco.mk
include flow/release12.mk
include flow/release20.mk
include flow/release13.mk
include eco/1.4/release14.mk
include flow/release14.mk
include flow/cells.mk
include flow/spares.mk

.PHONY: test model-check unit bench signoff-function early signoff release final-checks picture

# Checks that every landing runs
test:
	scripts/ci.sh

# Reference model and case files
model-check:
	python3 model/test_model.py
	python3 model/gme_model.py check $(filter-out tests/cases/unit_%,$(wildcard tests/cases/*.hex))

# Unit testbenches
unit:
	tb/unit/run_unit.sh $(BUILD)/unit

# Top-level testbench, every run
bench:
	tb/run.sh $(BUILD)/bench

# Sign-off of the sources and the testbench of release 1.4
# CI leaves out the mutants, whose bench runs take over ten minutes since the
# kept run wraps KEPT; make signoff runs them with the faults.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function: r14-src
	signoff run $(R14_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS)

# Constraints and taps of the placed block
early: $(BLOCK_DIR)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BLOCK_DIR)/place/place.def

# Whole sign-off
# Builds release 1.3 to its final layout, the start of the frozen check,
# runs release 1.4's ECO stage on it and makes 1.4's GDS and views, runs
# the sign-off command on release 1.4's configuration, then the project's
# own checks on the 1.4 layout, the spare check, the planted chain fault and
# the mask comparison with release 1.3's GDS among them (and with release
# 1.2's, which must fail). Every step runs even after a failure, and the
# target fails if any did. SIGNOFF_FLAGS=--record renews the record of
# figures in runs/.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
FINAL_DB := $(abspath $(BLOCK_DIR)/final/final.odb)

signoff: r14-eco r14-synth r14-views r13-gds r12-gds
	status=0; \
	signoff run $(R14_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(R14_MAKE) final-checks || status=1; \
	$(R14_MAKE) faulty_chain || status=1; \
	$(R14_MAKE) masks || status=1; \
	$(R14_MAKE) faulty_masks MASK_FAULT_GDS=$(abspath $(R12_DIR))/final/final.gds || status=1; \
	exit $$status

# Release sign-off
# Run after make signoff on the same build: the release bars allow nothing
# open.
release: r14-eco r14-synth r14-views
	signoff run $(R14_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

# Release 1.3, release 1.2 readied for metal-only fixes
# Its committed views are kept in views/1.3. Its frozen check starts from
# release 1.2's routed database.
.PHONY: signoff-1.3 release-1.3 signoff-function-1.3
signoff-1.3: r12-route r13-views
	status=0; \
	signoff run $(R13_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(R13_MAKE) final-checks || status=1; \
	exit $$status

release-1.3: r12-route r13-views
	signoff run $(R13_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-function-1.3: r13-src
	signoff run $(R13_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Release 2.0, the 1.2 GHz grade
# Its committed views are kept in views/2.0. Its frozen check starts from
# release 1.2's routed database.
.PHONY: signoff-2.0 release-2.0 signoff-function-2.0
signoff-2.0: r12-route r20-views
	status=0; \
	signoff run $(R20_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(R20_MAKE) final-checks || status=1; \
	exit $$status

release-2.0: r12-route r20-views
	signoff run $(R20_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-function-2.0: r20-src
	signoff run $(R20_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Release 1.2, release 1.1's function laid out again at 1.0 GHz
# Its committed views are kept in views/1.2. Its frozen check starts from
# release 1.0's routed database.
.PHONY: signoff-1.2 release-1.2 signoff-function-1.2
signoff-1.2: $(BLOCK_DIR)/route/route.odb r12-views
	status=0; \
	signoff run $(R12_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(R12_MAKE) final-checks || status=1; \
	exit $$status

release-1.2: $(BLOCK_DIR)/route/route.odb r12-views
	signoff run $(R12_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-function-1.2: eco-src
	signoff run $(R12_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Release 1.1, the functional ECO on release 1.0's routed database
# Its committed views are kept in views/1.1.
.PHONY: signoff-1.1 release-1.1 signoff-function-1.1
signoff-1.1: eco-gds eco-views
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

release-1.1: eco-gds eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-function-1.1: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Release 1.0, as built by the flow
# Its committed views are kept in views/1.0.
.PHONY: signoff-1.0 release-1.0 signoff-function-1.0 release-views-1.0
signoff-1.0: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

release-1.0: gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-function-1.0:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

release-views-1.0: $(addprefix $(BLOCK_DIR)/views/,$(RELEASE_VIEWS))
	mkdir -p views/1.0
	cp $^ views/1.0/
	@echo "Views: copied $(RELEASE_VIEWS) into views/1.0/"

# Release 1.0's routed layout, unchanged
# The layout scripts serve releases 1.0 and 1.2, so a landing rebuilds
# release 1.0 to its routed DEF and compares its checksum with the one that
# make record-1.0 wrote from the released layout, at the same thread count.
.PHONY: check-1.0 record-1.0
RELEASE_1_0_CHECKSUM := flow/release_1_0_route.sha256
RELEASE_1_0_THREADS := 4

check-1.0:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) $(BLOCK_DIR)/route/route.odb
	@wanted=$$(grep -v '^#' $(RELEASE_1_0_CHECKSUM)); \
	found=$$(sha256sum < $(BLOCK_DIR)/route/route.def | cut -d' ' -f1); \
	if [ "$$found" = "$$wanted" ]; then \
	  echo "PASS release 1.0          routed DEF checksum $$found"; \
	else \
	  echo "FAIL release 1.0          routed DEF checksum $$found, released $$wanted"; exit 1; \
	fi

record-1.0:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) $(BLOCK_DIR)/route/route.odb
	{ echo "# Written by make record-1.0: checksum of release 1.0's routed DEF at $(RELEASE_1_0_THREADS) threads"; \
	  sha256sum < $(BLOCK_DIR)/route/route.def | cut -d' ' -f1; } > $(RELEASE_1_0_CHECKSUM)

# Release 1.2's routed layout, unchanged
# Release 2.0 shares the layout scripts, so a landing can rebuild release
# 1.2 to its routed DEF and compare its checksum with the released one, at
# the same thread count.
.PHONY: check-1.2 record-1.2
RELEASE_1_2_CHECKSUM := flow/release_1_2_route.sha256

check-1.2:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) r12-route
	@wanted=$$(grep -v '^#' $(RELEASE_1_2_CHECKSUM)); \
	found=$$(sha256sum < $(R12_DIR)/route/route.def | cut -d' ' -f1); \
	if [ "$$found" = "$$wanted" ]; then \
	  echo "PASS release 1.2          routed DEF checksum $$found"; \
	else \
	  echo "FAIL release 1.2          routed DEF checksum $$found, released $$wanted"; exit 1; \
	fi

record-1.2:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) r12-route
	{ echo "# Written by make record-1.2: checksum of release 1.2's routed DEF at $(RELEASE_1_0_THREADS) threads"; \
	  sha256sum < $(R12_DIR)/route/route.def | cut -d' ' -f1; } > $(RELEASE_1_2_CHECKSUM)

# Release 2.0's routed layout, unchanged
# Release 1.3 shares the layout scripts with release 2.0 too.
.PHONY: check-2.0 record-2.0
RELEASE_2_0_CHECKSUM := flow/release_2_0_route.sha256

check-2.0:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) r20-route
	@wanted=$$(grep -v '^#' $(RELEASE_2_0_CHECKSUM)); \
	found=$$(sha256sum < $(R20_DIR)/route/route.def | cut -d' ' -f1); \
	if [ "$$found" = "$$wanted" ]; then \
	  echo "PASS release 2.0          routed DEF checksum $$found"; \
	else \
	  echo "FAIL release 2.0          routed DEF checksum $$found, released $$wanted"; exit 1; \
	fi

record-2.0:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) r20-route
	{ echo "# Written by make record-2.0: checksum of release 2.0's routed DEF at $(RELEASE_1_0_THREADS) threads"; \
	  sha256sum < $(R20_DIR)/route/route.def | cut -d' ' -f1; } > $(RELEASE_2_0_CHECKSUM)

# Release 1.3's final layout, unchanged
# Release 1.4 starts from release 1.3's final database, so a landing
# rebuilds it and compares the checksum of its final DEF with the released
# one, at the same thread count.
.PHONY: check-1.3 record-1.3
RELEASE_1_3_CHECKSUM := flow/release_1_3_final.sha256

check-1.3:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) r13-finish
	@wanted=$$(grep -v '^#' $(RELEASE_1_3_CHECKSUM)); \
	found=$$(sha256sum < $(R13_DIR)/final/final.def | cut -d' ' -f1); \
	if [ "$$found" = "$$wanted" ]; then \
	  echo "PASS release 1.3          final DEF checksum $$found"; \
	else \
	  echo "FAIL release 1.3          final DEF checksum $$found, released $$wanted"; exit 1; \
	fi

record-1.3:
	$(MAKE) --no-print-directory THREADS=$(RELEASE_1_0_THREADS) r13-finish
	{ echo "# Written by make record-1.3: checksum of release 1.3's final DEF at $(RELEASE_1_0_THREADS) threads"; \
	  sha256sum < $(R13_DIR)/final/final.def | cut -d' ' -f1; } > $(RELEASE_1_3_CHECKSUM)

# Project checks on the final layout
# OLD_FILES names built files that the checks' own makes must take as they
# are, since make passes no -o option down.
OLD_FILES ?=
FINAL_CHECKS := report_clocks report_clock_gating report_vt xprop check_floorplan_final check_views
ifneq ($(filter 1.2 1.3 2.0,$(LAYOUT_VARIANT)),)
FINAL_CHECKS += sram_hold check_abstract
endif
ifeq ($(LAYOUT_VARIANT),1.3)
FINAL_CHECKS += spares
endif
ifneq ($(METAL_ECO),)
FINAL_CHECKS += metal_eco
endif

final-checks: $(BLOCK_DIR)/final/final.odb
	status=0; \
	for step in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $(addprefix -o ,$(OLD_FILES)) $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory $(addprefix -o ,$(OLD_FILES)) scan_shift SCAN_NETLIST=$(BLOCK_DIR)/final/final.v || status=1; \
	for script in report_stall_slack report_crossing_slack; do \
	  LAYOUT_DB=$(FINAL_DB) SPEF_FILE=$(abspath $(BLOCK_DIR)/final/final.spef) $(call lay_out,scripts/$$script.tcl,$(BLOCK_DIR)/final/$$script.log) || status=1; \
	  grep -h "^PASS\|^FAIL\|^NOTE\|^Stall slack:\|^Crossing slack:" $(BLOCK_DIR)/final/$$script.log; \
	done; \
	exit $$status

# Small picture of the final block
# The committed copy in doc/images is this target's output, scaled down.
picture: $(BLOCK_DIR)/final/final.odb
	LAYOUT_DEF=$(BLOCK_DIR)/final/final.def PICTURE=$(BLOCK_DIR)/final/final.png PICTURE_SCALE=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BLOCK_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(BLOCK_DIR)/final/picture.log; exit 1; }
	convert $(BLOCK_DIR)/final/final.png -resize 520x -colors 64 doc/images/ashtarak_gme.png
	grep -h "^Picture:" $(BLOCK_DIR)/final/picture.log
