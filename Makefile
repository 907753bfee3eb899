# Ashtarak-GME build

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/ashtarak_gme.toml

include flow/flow.mk
include scripts/simulation.mk
include tools/equiv.mk
include eco/eco.mk
include flow/release20.mk
include eco/1.4/release14.mk
include flow/release141.mk
include flow/release201.mk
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

# Sign-off of the sources and the testbench of release 1.4.1
# CI leaves out the mutants, whose bench runs take over ten minutes since the
# kept run wraps KEPT; make signoff runs them with the faults.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function: r14-src
	signoff run $(R141_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS)

# Constraints and taps of the placed block
early: $(BLOCK_DIR)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BLOCK_DIR)/place/place.def

# Whole sign-off
# Signs off release 1.4.1, the 1.0 GHz grade, and then release 2.0.1, the
# 1.2 GHz grade, one after the other. Each lays its release out from
# synthesis to GDS and views, runs the sign-off command on its configuration,
# then the project's own checks on the final layout and the planted faults of
# the spare, floorplan and scan checks and of the stages' constraint check.
# Every step runs even after a failure, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews the record of figures in runs/.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
FINAL_DB := $(abspath $(BLOCK_DIR)/final/final.odb)

.PHONY: signoff-1.4.1 signoff-2.0.1 release-1.4.1 release-2.0.1
RELEASES := 1.4.1 2.0.1

signoff release:
	status=0; \
	for release in $(RELEASES); do \
	  $(MAKE) --no-print-directory $@-$$release || status=1; \
	done; \
	exit $$status

# $(call sign_off,CONFIG,RELEASE_MAKE,FAULTS)
define sign_off
	status=0; \
	signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for step in final-checks $(3); do \
	  $(2) $$step || status=1; \
	done; \
	exit $$status
endef

signoff-1.4.1: r141-gds r141-views
	$(call sign_off,$(R141_SIGNOFF_CONFIG),$(R141_MAKE),faulty_spares faulty_floorplan faulty_constraints)

# Release 2.0.1 has no spare cells, so it has no spare faults.
signoff-2.0.1: r201-gds r201-views
	$(call sign_off,$(R201_SIGNOFF_CONFIG),$(R201_MAKE),faulty_floorplan faulty_constraints)

# Release sign-off
# Run after make signoff on the same build: the release bars allow nothing
# open.
release-1.4.1: r141-gds r141-views
	signoff run $(R141_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

release-2.0.1: r201-gds r201-views
	signoff run $(R201_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

# Released final layouts, unchanged
# A landing rebuilds each release to its final DEF and compares the checksum
# with the one that make record-RELEASE wrote from the released layout, at
# the same thread count.
.PHONY: check-1.4.1 record-1.4.1 check-2.0.1 record-2.0.1
RELEASE_THREADS := 4

# $(call check_release,RELEASE,PREFIX,BLOCK_DIR)
define check_release
	$(MAKE) --no-print-directory THREADS=$(RELEASE_THREADS) $(2)-finish
	@wanted=$$(grep -v '^#' flow/release_$(subst .,_,$(1))_final.sha256); \
	found=$$(sha256sum < $(3)/final/final.def | cut -d' ' -f1); \
	if [ "$$found" = "$$wanted" ]; then \
	  echo "PASS release $(1)        final DEF checksum $$found"; \
	else \
	  echo "FAIL release $(1)        final DEF checksum $$found, released $$wanted"; exit 1; \
	fi
endef

# $(call record_release,RELEASE,PREFIX,BLOCK_DIR)
define record_release
	$(MAKE) --no-print-directory THREADS=$(RELEASE_THREADS) $(2)-finish
	{ echo "# Written by make record-$(1): checksum of release $(1)'s final DEF at $(RELEASE_THREADS) threads"; \
	  sha256sum < $(3)/final/final.def | cut -d' ' -f1; } > flow/release_$(subst .,_,$(1))_final.sha256
endef

check-1.4.1:
	$(call check_release,1.4.1,r141,$(R141_DIR))

record-1.4.1:
	$(call record_release,1.4.1,r141,$(R141_DIR))

check-2.0.1:
	$(call check_release,2.0.1,r201,$(R201_DIR))

record-2.0.1:
	$(call record_release,2.0.1,r201,$(R201_DIR))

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
PICTURE_IMAGE ?= doc/images/ashtarak_gme.png

picture: $(BLOCK_DIR)/final/final.odb
	LAYOUT_DEF=$(BLOCK_DIR)/final/final.def PICTURE=$(BLOCK_DIR)/final/final.png PICTURE_SCALE=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > $(BLOCK_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(BLOCK_DIR)/final/picture.log; exit 1; }
	convert $(BLOCK_DIR)/final/final.png -resize 520x -colors 64 $(PICTURE_IMAGE)
	grep -h "^Picture:" $(BLOCK_DIR)/final/picture.log
