# Release 1.4.1: release 1.4's function laid out again
#
# Its sources are release 1.4's (make r14-src). The flow's own targets build
# it in a make of their own, with the block folder pointed at $(R141_DIR),
# the design description at the 1.4 sources and the layout scripts' variant
# set to 1.3, whose recipe (release 1.2's floorplan and pins, spare cells,
# revision ties, decap cells and the clock skew stage) it keeps. Any flow
# target runs on release 1.4.1 with the prefix r141-, as in make r141-place.

R141_DIR ?= $(BUILD)/$(DESIGN_TOP)_r141
R141_SIGNOFF_CONFIG := signoff/ashtarak_gme_r141.toml

ifndef R141_LEVEL
R141_VARIABLES = R141_LEVEL=1 R14_LEVEL=1 R20_LEVEL=1 ECO_LEVEL=1 LAYOUT_VARIANT=1.3 BLOCK_DIR=$(R141_DIR) \
  DESIGN_JSON=$(R14_SOURCES) SIGNOFF_CONFIG=$(R141_SIGNOFF_CONFIG) POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_r141/report.json \
  FROZEN_ABSTRACT=views/1.4/$(DESIGN_TOP).lef RELEASE_VIEWS_DIR=views
R141_MAKE = $(MAKE) --no-print-directory $(R141_VARIABLES)

r141-%: r14-src
	$(R141_MAKE) $*
endif
