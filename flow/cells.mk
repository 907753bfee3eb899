# Cells by layout stage

# Count the cells that each stage adds
# The target reads the stage databases as they stand and rebuilds none of
# them, so it depends on no stage. A block built only part way lists its
# stages in CELLS_STAGES, and a listed stage without a database fails.
CELLS_STAGES ?= floorplan place cts route final
CELLS_LOG ?= $(BLOCK_DIR)/cells_by_stage.log

.PHONY: cells_by_stage
cells_by_stage:
	mkdir -p $(dir $(CELLS_LOG))
	CELLS_STAGES="$(CELLS_STAGES)" $(call lay_out,scripts/cells_by_stage.tcl,$(CELLS_LOG)) \
	  || { grep -h "^Cells by stage:\|rror" $(CELLS_LOG); exit 1; }
	grep -h "^Cells by stage:\|^NOTE" $(CELLS_LOG)
