# Release 1.4: a metal-only ECO on release 1.3's final layout
#
# Release 1.3's final database is taken as made. The ECO stage (make
# r14-eco) wires spare cells into the KEPT counter and its read path, moves
# the revision's bit 0 to its high tie and routes the changed nets, and
# writes the final files of release 1.4. The flow's later targets (GDS,
# views and the checks) build release 1.4 in a make of their own, with the
# block folder pointed at $(R14_DIR) and release 1.3's layout settings. Any
# of them runs on release 1.4 with the prefix r14-, as in make r14-gds.

R14_SIGNOFF_CONFIG := signoff/ashtarak_gme_r14.toml
R14_USED_SPARES := eco/1.4/used_spares.txt
R14_CHANGES := eco/1.4/changes.txt

ifndef R14_LEVEL
R14_VARIABLES = R14_LEVEL=1 R13_LEVEL=1 R20_LEVEL=1 R12_LEVEL=1 ECO_LEVEL=1 LAYOUT_VARIANT=1.3 METAL_ECO=1.4 \
  BLOCK_DIR=$(R14_DIR) DESIGN_JSON=$(R14_SOURCES) SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) \
  POWER_REPORT=$(BUILD)/signoff/ashtarak_gme_r14/report.json FROZEN_ABSTRACT=views/1.3/$(DESIGN_TOP).lef \
  RELEASE_VIEWS_DIR=views ECO_START=$(abspath $(R13_DIR))/final/final USED_SPARES=$(R14_USED_SPARES) \
  SCAN_LAYOUT=$(R14_DIR)/final/final.odb SCAN_CHAINS_LOG=$(R14_DIR)/eco/scan_chains.txt SCAN_NETLIST=$(R14_DIR)/final/final.v \
  XPROP_NETLIST=$(R14_DIR)/final/final.v
R14_MAKE = $(MAKE) --no-print-directory $(R14_VARIABLES)

.PHONY: r14-eco r14-record-eco

# ECO stage on release 1.3's final layout
r14-eco: r14-src r13-finish
	$(R14_MAKE) metal_eco

# Take the stage's lists of used spares and rewired pins into eco/1.4/
r14-record-eco: r14-src r13-finish
	$(R14_MAKE) $(R14_DIR)/final/final.odb
	cp $(R14_DIR)/eco/used_spares.txt $(R14_USED_SPARES)
	cp $(R14_DIR)/eco/changes.txt $(R14_CHANGES)

# Masks that change against release 1.3, and the same comparison against
# release 1.2, whose base layers differ, which must fail
.PHONY: r14-masks r14-faulty_masks
r14-masks: r14-src r13-gds
	$(R14_MAKE) masks

r14-faulty_masks: r14-src r13-gds r12-gds
	$(R14_MAKE) faulty_masks MASK_FAULT_GDS=$(abspath $(R12_DIR))/final/final.gds

r14-%: r14-src r13-finish
	$(R14_MAKE) $*

else

# ECO stage
# The stage reads release 1.3's final database, and its stamp takes the
# DEF written beside it, since the database's bytes are not repeatable.
METAL_ECO_INPUTS := $(ECO_START).def $(LAYOUT_SCRIPTS) eco/1.4/metal_eco.tcl $(CONSTRAINTS)
METAL_ECO_FILES := $(FINAL_FILES) $(addprefix $(BLOCK_DIR)/eco/,used_spares.txt changes.txt scan_chains.txt)

$(BLOCK_DIR)/final/inputs.sha256: FORCE
	$(call stamp,$(LAYOUT_STAMP) metal ECO $(METAL_ECO),$(METAL_ECO_INPUTS))

$(METAL_ECO_FILES) &: $(BLOCK_DIR)/final/inputs.sha256
	mkdir -p $(BLOCK_DIR)/eco
	START_DB=$(ECO_START).odb $(call lay_out,eco/1.4/metal_eco.tcl,$(BLOCK_DIR)/eco/eco.log) \
	  || { tail -20 $(BLOCK_DIR)/eco/eco.log; exit 1; }
	grep -h "^ECO: [0-9]\|^ECO: detailed\|^ECO: every\|^Final:" $(BLOCK_DIR)/eco/eco.log

# Compare the stage's lists with the committed ones
# The committed lists are what the integration notes describe, so a stage
# that uses other spares or rewires other pins fails here until they are
# taken again by make r14-record-eco.
.PHONY: metal_eco
metal_eco: $(METAL_ECO_FILES)
	@status=0; \
	for list in used_spares changes; do \
	  if diff <(grep -v '^#' eco/1.4/$$list.txt) <(grep -v '^#' $(BLOCK_DIR)/eco/$$list.txt) > $(BLOCK_DIR)/eco/$$list.diff; then \
	    echo "PASS eco $$list             $(BLOCK_DIR)/eco/$$list.txt equals eco/1.4/$$list.txt"; \
	  else \
	    echo "FAIL eco $$list             $(BLOCK_DIR)/eco/$$list.txt differs from eco/1.4/$$list.txt"; \
	    head -10 $(BLOCK_DIR)/eco/$$list.diff; status=1; \
	  fi; \
	done; \
	exit $$status

# Plant a used spare flop left out of its chain
# The floorplan check must fail on its chain trace, and the scan shift run,
# which reads the ECO's chain table, on the shorter chain.
FAULTY_CHAIN := $(BLOCK_DIR)/faulty_chain

.PHONY: faulty_chain
faulty_chain: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/eco/scan_chains.txt
	mkdir -p $(FAULTY_CHAIN)
	LAYOUT_DB=$(abspath $<) FAULTY_DB=$(abspath $(FAULTY_CHAIN))/faulty.odb FAULTY_NETLIST=$(abspath $(FAULTY_CHAIN))/faulty.v \
	  USED_SPARES=$(abspath $(USED_SPARES)) $(call lay_out,scripts/faulty_chain.tcl,$(FAULTY_CHAIN)/faulty_chain.log) \
	  || { tail -20 $(FAULTY_CHAIN)/faulty_chain.log; exit 1; }
	grep -h "^Faulty chain:" $(FAULTY_CHAIN)/faulty_chain.log
	@status=0; \
	if LAYOUT_DB=$(abspath $(FAULTY_CHAIN))/faulty.odb SPEF_FILE= USED_SPARES=$(abspath $(USED_SPARES)) \
	  $(call lay_out,scripts/check_floorplan.tcl,$(FAULTY_CHAIN)/check_floorplan.log); then \
	  echo "FAIL faulty chain: the floorplan check passes"; status=1; \
	elif ! grep -q "^FAIL scan_chains" $(FAULTY_CHAIN)/check_floorplan.log; then \
	  grep -h "^FAIL\|rror" $(FAULTY_CHAIN)/check_floorplan.log; \
	  echo "FAIL faulty chain: the floorplan check fails without a scan chain fault"; status=1; \
	else \
	  grep -h "^FAIL scan_chains" $(FAULTY_CHAIN)/check_floorplan.log; \
	  echo "PASS faulty chain: the floorplan check fails on scan_chains"; \
	fi; \
	scripts/sim_netlist.sh $(FAULTY_CHAIN)/faulty.v $(abspath $(FAULTY_CHAIN))/scan_shift scripts/scan_shift_tb.sv > /dev/null \
	  && scripts/scan_chains.sh $(BLOCK_DIR)/eco/scan_chains.txt $(FAULTY_CHAIN)/scan_shift/chains.txt || status=1; \
	( $(call simulate,$(FAULTY_CHAIN)/scan_shift/files.f,scan_shift_tb,$(FAULTY_CHAIN)/scan_shift/sim.log,+chains=$(abspath $(FAULTY_CHAIN))/scan_shift/chains.txt) ) > /dev/null 2>&1; \
	if grep -q "^Scan chain .*: FAIL" $(FAULTY_CHAIN)/scan_shift/sim.log; then \
	  grep -h "^Scan chain .*: FAIL" $(FAULTY_CHAIN)/scan_shift/sim.log; \
	  echo "PASS faulty chain: the scan shift run fails"; \
	else \
	  tail -3 $(FAULTY_CHAIN)/scan_shift/sim.log; \
	  echo "FAIL faulty chain: the scan shift run fails on no chain"; status=1; \
	fi; \
	exit $$status

# Masks that change
# Each layer of the merged GDS is compared with release 1.3's, and only the
# signal metals and vias from M1 to M7 may differ.
MASK_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
mask_diff = $(PYTHON_EXE) scripts/mask_diff.py --new $(BLOCK_DIR)/final/final.gds --old $(1) --top $(DESIGN_TOP) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allowed $(MASK_LAYERS) > $(2) 2>&1

.PHONY: masks faulty_masks
masks: $(BLOCK_DIR)/final/final.gds
	$(call mask_diff,$(ECO_START).gds,$(BLOCK_DIR)/final/masks.log) \
	  || { grep -h "^masks: .*changed\|^FAIL\|rror" $(BLOCK_DIR)/final/masks.log; exit 1; }
	grep -h "^masks: .*changed\|^PASS" $(BLOCK_DIR)/final/masks.log

faulty_masks: $(BLOCK_DIR)/final/final.gds
	mkdir -p $(BLOCK_DIR)/faulty_masks
	@if $(call mask_diff,$(MASK_FAULT_GDS),$(BLOCK_DIR)/faulty_masks/masks.log); then \
	  echo "FAIL faulty masks: the comparison with $(MASK_FAULT_GDS) passes"; exit 1; \
	elif ! grep -q "^FAIL masks .*outside them" $(BLOCK_DIR)/faulty_masks/masks.log; then \
	  tail -5 $(BLOCK_DIR)/faulty_masks/masks.log; \
	  echo "FAIL faulty masks: the comparison fails without naming a base layer"; exit 1; \
	else \
	  grep -h "^FAIL" $(BLOCK_DIR)/faulty_masks/masks.log; \
	  echo "PASS faulty masks: the comparison with release 1.2's GDS fails on its base layers"; \
	fi

endif
