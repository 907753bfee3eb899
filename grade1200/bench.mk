# Release 2.0 unit tests

R20_UNIT := $(R20_DIR)/unit
R20_UNIT_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
R20_UNIT_CASES := picture identity shear stress
R20_UNIT_MEMORY := gme_pkg.sv gme_clock_gate.sv gme_sram_256x64.sv gme_stall.sv gme_bank_port.sv gme_fill.sv gme_gather.sv

.PHONY: r20-unit

# Pick RTL files by name from release 2.0's design description
# The description is read when the recipe is expanded, which is after make
# has written it, so a file that 2.0 patches is taken as its patched copy.
r20_design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(R20_SOURCES))
r20_named = $(filter %/$(1),$(2))
r20_pick = $(foreach name,$(1),$(if $(filter 1,$(words $(call r20_named,$(name),$(2)))),$(call r20_named,$(name),$(2)),\
  $(error FAIL: release 2.0 lists $(words $(call r20_named,$(name),$(2))) RTL files named $(name))))
r20_rtl = $(call r20_pick,$(1),$(r20_design_files))

# Build one bench: top, files
define r20_unit_build
	@echo "building $(1) in $(R20_UNIT)"
	@verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(1) -Mdir $(R20_UNIT)/$(1) $(2) \
	  > $(R20_UNIT)/$(1).build.log 2>&1 \
	  || { echo "FAIL: $(1) does not build, see $(R20_UNIT)/$(1).build.log"; exit 1; }
endef

# Run one bench and demand its pass line: run name, top, plusargs
# The blank line ends each run's recipe line, so a foreach can list runs.
define r20_unit_run
	@$(R20_UNIT)/$(2)/V$(2) $(3) +verilator+rand+reset+2 > $(R20_UNIT)/$(1).log 2>&1 \
	  && grep -q "^PASS\|^BENCH PASS" $(R20_UNIT)/$(1).log \
	  && echo "pass: $(1) ($$(grep -m1 'cycles,' $(R20_UNIT)/$(1).log))" \
	  || { grep -m5 "^FAIL\|^ERROR\|%Error" $(R20_UNIT)/$(1).log; echo "FAIL: $(1), see $(R20_UNIT)/$(1).log"; exit 1; }

endef

# Unit benches on the 2.0 sources
r20-unit: $(R20_SOURCES)
	@mkdir -p $(R20_UNIT)
	$(call r20_unit_build,warp_pair_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,gme_clock_gate.sv gme_warp_coef.sv \
	  gme_csa_tree.sv gme_log_adder.sv gme_warp_products.sv gme_warp_hfilter.sv gme_warp_vfilter.sv gme_warp_pair.sv) \
	  tb/unit/warp_pair_tb.sv)
	$(call r20_unit_build,error_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,gme_pkg.sv gme_clock_gate.sv \
	  gme_csa_tree.sv gme_log_adder.sv gme_error.sv) tb/unit/error_tb.sv)
	$(call r20_unit_build,gather_tb,$(R20_UNIT_MODELS) $(call r20_rtl,$(R20_UNIT_MEMORY)) tb/unit/gather_tb.sv)
	$(call r20_unit_build,fill_tb,$(R20_UNIT_MODELS) $(call r20_rtl,$(R20_UNIT_MEMORY)) tb/unit/fill_tb.sv)
	$(call r20_unit_build,port_slice_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,gme_clock_gate.sv gme_port_slice.sv) \
	  grade1200/tb/port_slice_tb.sv)

# run every warp pair case with and without hold
	$(foreach case,$(R20_UNIT_CASES),$(foreach hold,0 25,$(call r20_unit_run,warp_pair_$(case)_hold$(hold),warp_pair_tb,\
	  +case=tests/cases/unit_warp_pair_$(case).hex +hold=$(hold) +seed=$$(($(hold) + 11)))))
	$(foreach hold,0 25,$(call r20_unit_run,error_hold$(hold),error_tb,+hold=$(hold) +seed=$$(($(hold) + 5))))

# run the memory side with random holds, dense reads and lost reads
	$(call r20_unit_run,gather_hold0,gather_tb,+holds=0 +seed=3)
	$(call r20_unit_run,gather_hold20,gather_tb,+holds=20 +seed=3)
	$(call r20_unit_run,gather_hold20_dense,gather_tb,+holds=20 +dense +seed=4)
	$(call r20_unit_run,fill_dense,fill_tb,+dense +seed=3)
	$(call r20_unit_run,fill_hold20_dense,fill_tb,+holds=20 +dense +seed=5)

# run the port slice on two seeds
	$(foreach seed,1 2,$(call r20_unit_run,port_slice_seed$(seed),port_slice_tb,+seed=$(seed)))

# check that a wrong expected pixel fails
# The copy adds one to the first expected prediction of block 0 (word 302, on line 304).
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  lines[303] = "%08x" % ((int(lines[303], 16) + 1) % 256); open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  tests/cases/unit_warp_pair_picture.hex $(R20_UNIT)/unit_warp_pair_wrong.hex
	@if $(R20_UNIT)/warp_pair_tb/Vwarp_pair_tb +case=$(R20_UNIT)/unit_warp_pair_wrong.hex > $(R20_UNIT)/warp_pair_wrong.log 2>&1; then \
	  echo "FAIL: a wrong expected pixel was not detected"; exit 1; \
	fi
	@grep -q "^ERROR: block 0 pixel (0, 0)" $(R20_UNIT)/warp_pair_wrong.log \
	  || { echo "FAIL: the wrong pixel failed for another reason, see $(R20_UNIT)/warp_pair_wrong.log"; exit 1; }
	@echo "pass: a wrong expected pixel is detected"

	@echo "PASS: release 2.0 unit tests"
