# Release 1.1 unit tests

ECO_UNIT := $(ECO_DIR)/unit
ECO_UNIT_REGS := $(ECO_SRC)/rtl/gme_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/gme_clock_gate.sv $(ECO_SRC)/rtl/gme_regs.sv

.PHONY: eco-unit

# Build and run one bench: top, files, the line that it prints on a pass
define eco_unit_run
	@echo "building $(1) in $(ECO_UNIT)"
	@verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(1) -Mdir $(ECO_UNIT)/$(1) $(2) \
	  > $(ECO_UNIT)/$(1).build.log 2>&1 \
	  || { echo "FAIL: $(1) does not build, see $(ECO_UNIT)/$(1).build.log"; exit 1; }
	@echo "running $(1)"
	@$(ECO_UNIT)/$(1)/V$(1) +verilator+rand+reset+2 > $(ECO_UNIT)/$(1).log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^axi_tb:\|^AXI_TB\|%Error" $(ECO_UNIT)/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^$(3)" $(ECO_UNIT)/$(1).log; then \
	    echo "FAIL: $(1), see $(ECO_UNIT)/$(1).log"; exit 1; \
	  fi
endef

# Register file with the REJECTS counter, alone and behind the AXI slave
eco-unit: $(ECO_DESIGN)
	@mkdir -p $(ECO_UNIT)
	$(call eco_unit_run,regs_tb,$(ECO_UNIT_REGS) $(ECO_SRC)/tb/unit/regs_tb.sv,PASS: regs_tb)
	$(call eco_unit_run,axi_tb,$(ECO_UNIT_REGS) rtl/gme_axi.sv $(ECO_SRC)/tb/unit/axi_tb.sv,AXI_TB PASS)
	@echo "PASS: release 1.1 unit tests"
