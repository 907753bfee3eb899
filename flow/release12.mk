# Release 1.2: release 1.1's function laid out again
#
# The flow's own targets build release 1.2 from release 1.1's sources (make
# eco-src) in a make of their own, with the block folder pointed at
# $(R12_DIR) and the layout scripts' variant set to 1.2. Any flow target runs
# on release 1.2 with the prefix r12-, as in make r12-place.

R12_DIR := $(BUILD)/$(DESIGN_TOP)_r12
R12_SIGNOFF_CONFIG := signoff/ashtarak_gme_r12.toml

ifndef R12_LEVEL
R12_VARIABLES := R12_LEVEL=1 ECO_LEVEL=1 LAYOUT_VARIANT=1.2 BLOCK_DIR=$(R12_DIR) DESIGN_JSON=$(ECO_DESIGN) \
  SIGNOFF_CONFIG=$(R12_SIGNOFF_CONFIG) POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_r12/report.json \
  RELEASE_VIEWS_DIR=views/1.2
R12_MAKE = $(MAKE) --no-print-directory $(R12_VARIABLES)

r12-%: eco-src
	$(R12_MAKE) $*
endif

# SRAM input hold of the final layout
.PHONY: sram_hold
sram_hold: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef
	LAYOUT_DB=$(abspath $<) SPEF_FILE=$(abspath $(BLOCK_DIR)/final/final.spef) \
	  $(call lay_out,scripts/report_sram_hold.tcl,$(BLOCK_DIR)/final/report_sram_hold.log) \
	  || { grep -h "^SRAM hold:\|^PASS\|^FAIL\|rror" $(BLOCK_DIR)/final/report_sram_hold.log; exit 1; }
	grep -h "^SRAM hold:\|^PASS\|^FAIL" $(BLOCK_DIR)/final/report_sram_hold.log

# Abstract against release 1.1's
# The chip places the block by its abstract, which must not change.
.PHONY: check_abstract
FROZEN_ABSTRACT ?= views/1.1/$(DESIGN_TOP).lef
check_abstract: $(BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@if cmp -s $< $(FROZEN_ABSTRACT); then \
	  echo "PASS abstract              $< equals $(FROZEN_ABSTRACT)"; \
	else \
	  echo "FAIL abstract              $< differs from $(FROZEN_ABSTRACT)"; diff $(FROZEN_ABSTRACT) $< | head -20; exit 1; \
	fi
