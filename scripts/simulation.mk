# Scan shift and reset checks

include tools/sim.mk

# SCAN_NETLIST may name another netlist of the same placement, whose chains
# are judged against the lengths that the stitching reported in
# SCAN_CHAINS_LOG, the log of SCAN_LAYOUT. XPROP_NETLIST is the netlist of
# the last reset check.
SIM_DIR := $(BLOCK_DIR)/sim
SCAN_NETLIST ?= $(SIM_DIR)/place.v
SCAN_LAYOUT ?= $(BLOCK_DIR)/place/place.odb
SCAN_CHAINS_LOG ?= $(BLOCK_DIR)/place/place.log
XPROP_NETLIST ?= $(SIM_DIR)/place.v

.PHONY: scan_shift xprop xprop_rtl xprop_synth xprop_place

# Write the placed netlist
$(SIM_DIR)/place.v: $(BLOCK_DIR)/place/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(abspath $<) NETLIST=$(abspath $@) $(call lay_out,scripts/write_netlist.tcl,$(@D)/write_netlist.log) \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
	grep -h "^Netlist:" $(@D)/write_netlist.log

# Shift a pattern through every chain
scan_shift: $(SCAN_NETLIST) $(SCAN_LAYOUT)
	scripts/sim_netlist.sh $(SCAN_NETLIST) $(abspath $(SIM_DIR)/scan_shift) scripts/scan_shift_tb.sv
	scripts/scan_chains.sh $(SCAN_CHAINS_LOG) $(SIM_DIR)/scan_shift/chains.txt
	$(call simulate,$(SIM_DIR)/scan_shift/files.f,scan_shift_tb,$(SIM_DIR)/scan_shift/sim.log,+chains=$(abspath $(SIM_DIR)/scan_shift/chains.txt))
	grep -q "^SCAN SHIFT PASS" $(SIM_DIR)/scan_shift/sim.log

# Check the control outputs for X after reset
xprop: xprop_rtl xprop_synth xprop_place

# Release 1.3's RTL instantiates the revision byte's tie cells, whose models
# the RTL run takes from release13/models.
RTL_SIM_MODELS = $(if $(filter %gme_revision.sv,$(RTL_FILES)),release13/models/gme_tie_cells.sv)

xprop_rtl: $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(SIM_DIR)/xprop_rtl
	printf '%s\n' $(abspath $(RTL_FILES) $(RTL_SIM_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/xprop_tb.sv) \
	  > $(SIM_DIR)/xprop_rtl/files.f
	$(call simulate,$(SIM_DIR)/xprop_rtl/files.f,xprop_tb,$(SIM_DIR)/xprop_rtl/sim.log)
	grep -q "^XPROP PASS" $(SIM_DIR)/xprop_rtl/sim.log

xprop_synth: $(BLOCK_DIR)/synth/synth.v
	scripts/sim_netlist.sh $< $(abspath $(SIM_DIR)/xprop_synth) tb/xprop_tb.sv
	$(call simulate,$(SIM_DIR)/xprop_synth/files.f,xprop_tb,$(SIM_DIR)/xprop_synth/sim.log)
	grep -q "^XPROP PASS" $(SIM_DIR)/xprop_synth/sim.log

xprop_place: $(XPROP_NETLIST)
	scripts/sim_netlist.sh $< $(abspath $(SIM_DIR)/xprop_place) tb/xprop_tb.sv
	$(call simulate,$(SIM_DIR)/xprop_place/files.f,xprop_tb,$(SIM_DIR)/xprop_place/sim.log)
	grep -q "^XPROP PASS" $(SIM_DIR)/xprop_place/sim.log
