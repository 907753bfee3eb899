# Release 2.0.1: release 2.0's function laid out again
#
# Its sources are release 2.0's (make r20-src). The flow's own targets build
# it in a make of their own, with the block folder pointed at $(R201_DIR),
# the design description at the 2.0 sources and the layout scripts' variant
# set to 2.0, whose recipe (release 1.2's floorplan and pins at a core_clk
# period of 833 ps) it keeps. Any flow target runs on release 2.0.1 with the
# prefix r201-, as in make r201-place.

R201_DIR ?= $(BUILD)/$(DESIGN_TOP)_r201
R201_SIGNOFF_CONFIG := signoff/ashtarak_gme_r201.toml

ifndef R201_LEVEL
R201_VARIABLES = R201_LEVEL=1 R141_LEVEL=1 R14_LEVEL=1 R20_LEVEL=1 ECO_LEVEL=1 LAYOUT_VARIANT=2.0 BLOCK_DIR=$(R201_DIR) \
  DESIGN_JSON=$(R20_SOURCES) SIGNOFF_CONFIG=$(R201_SIGNOFF_CONFIG) POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_r201/report.json \
  FROZEN_ABSTRACT=views/1.2/$(DESIGN_TOP).lef RELEASE_VIEWS_DIR=views/2.0.1 \
  PICTURE_IMAGE=doc/images/ashtarak_gme_2_0_1.png
R201_MAKE = $(MAKE) --no-print-directory $(R201_VARIABLES)

r201-%: r20-src
	$(R201_MAKE) $*
endif
