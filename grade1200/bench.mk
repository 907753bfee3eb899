# Release 2.0 unit tests

R20_UNIT := $(R20_DIR)/unit
R20_UNIT_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
R20_UNIT_CASES := picture identity shear stress
R20_UNIT_MEMORY := gme_pkg.sv gme_clock_gate.sv gme_sram_256x64.sv gme_stall.sv gme_bank_port.sv gme_fill.sv gme_gather.sv
R20_UNIT_VERTICAL := gme_clock_gate.sv gme_warp_coef.sv gme_csa_tree.sv gme_log_adder.sv gme_warp_products.sv
R20_FILL_PORT := gme_pkg.sv gme_clock_gate.sv gme_sram_256x64.sv gme_stall.sv gme_bank_port.sv gme_fill.sv gme_reset_sync.sv

.PHONY: r20-unit

# Pick RTL files by name from release 2.0's design description
# The description is read when the recipe is expanded, which is after make
# has written it, so a file that 2.0 patches is taken as its patched copy.
r20_design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(R20_SOURCES))
r20_named = $(filter %/$(1),$(2))
r20_pick = $(foreach name,$(1),$(if $(filter 1,$(words $(call r20_named,$(name),$(2)))),$(call r20_named,$(name),$(2)),\
  $(error FAIL: release 2.0 lists $(words $(call r20_named,$(name),$(2))) RTL files named $(name))))
r20_rtl = $(call r20_pick,$(1),$(r20_design_files))

# Build one bench: top, files, and a folder name other than the top's
define r20_unit_build
	@echo "building $(or $(3),$(1)) in $(R20_UNIT)"
	@verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(1) -Mdir $(R20_UNIT)/$(or $(3),$(1)) $(2) \
	  > $(R20_UNIT)/$(or $(3),$(1)).build.log 2>&1 \
	  || { echo "FAIL: $(or $(3),$(1)) does not build, see $(R20_UNIT)/$(or $(3),$(1)).build.log"; exit 1; }
endef

# Run one bench and demand its pass line: run name, top, plusargs
# The blank line ends each run's recipe line, so a foreach can list runs.
define r20_unit_run
	@$(R20_UNIT)/$(2)/V$(2) $(3) +verilator+rand+reset+2 > $(R20_UNIT)/$(1).log 2>&1 \
	  && grep -q "^PASS\|^BENCH PASS" $(R20_UNIT)/$(1).log \
	  && echo "pass: $(1) ($$(grep -m1 'cycles,' $(R20_UNIT)/$(1).log))" \
	  || { grep -m5 "^FAIL\|^ERROR\|%Error" $(R20_UNIT)/$(1).log; echo "FAIL: $(1), see $(R20_UNIT)/$(1).log"; exit 1; }

endef

# Write a copy of one RTL file with a mutant patched in: folder, file name, patch
# The copy goes to standard output, because patch writes no file through the build folder's link.
define r20_unit_mutate
	@mkdir -p $(R20_UNIT)/$(1)
	@patch -s -F 0 -r /dev/null -o - $(call r20_rtl,$(2)) $(3) > $(R20_UNIT)/$(1)/$(2) \
	  || { echo "FAIL: $(3) does not apply to $(call r20_rtl,$(2))"; exit 1; }
endef

# Run a bench built on a mutant and demand that its first failure names the broken rule:
# run name, folder, top, plusargs, text of the first FAIL line
define r20_unit_catch
	@if $(R20_UNIT)/$(2)/V$(3) $(4) +verilator+rand+reset+2 > $(R20_UNIT)/$(1).log 2>&1 \
	  && grep -q "^PASS" $(R20_UNIT)/$(1).log; then \
	  echo "FAIL: $(1) passed with the mutant in place, see $(R20_UNIT)/$(1).log"; exit 1; \
	fi
	@grep -m1 "^FAIL" $(R20_UNIT)/$(1).log | grep -q "$(5)" \
	  && echo "pass: $(1) is caught ($$(grep -m1 '^FAIL' $(R20_UNIT)/$(1).log | cut -d: -f3- | cut -c2-))" \
	  || { echo "FAIL: $(1) failed for another reason, see $(R20_UNIT)/$(1).log"; exit 1; }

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
	$(call r20_unit_build,bank_port_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,gme_clock_gate.sv gme_bank_port.sv) \
	  grade1200/tb/bank_port_tb.sv)
	$(call r20_unit_build,vfilter_reset_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,$(R20_UNIT_VERTICAL) gme_warp_vfilter.sv) \
	  grade1200/tb/vfilter_reset_tb.sv)
	$(call r20_unit_build,fill_port_tb,$(R20_UNIT_MODELS) $(call r20_rtl,$(R20_FILL_PORT) gme_port_slice.sv) \
	  grade1200/tb/fill_port_tb.sv)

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

# run the bank port with back-to-back and spaced pushes, and the vertical filter's resets
	$(call r20_unit_run,bank_port_seed1,bank_port_tb,+seed=1)
	$(call r20_unit_run,bank_port_spaced_seed2,bank_port_tb,+spaced +seed=2)
	$(foreach seed,1 2,$(call r20_unit_run,vfilter_reset_seed$(seed),vfilter_reset_tb,+seed=$(seed)))

# check that two mutants which no top-level run can reach are caught here
# A queued word's slot tag written only in cycles without a push must send a word to the other slot,
# and a valid bit that a reset leaves alone must let a pixel out after a held reset.
	$(call r20_unit_mutate,mutant_slot_tag,gme_bank_port.sv,grade1200/tb/mutant_slot_tag.patch)
	$(call r20_unit_build,bank_port_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,gme_clock_gate.sv) \
	  $(R20_UNIT)/mutant_slot_tag/gme_bank_port.sv grade1200/tb/bank_port_tb.sv,mutant_slot_tag/bank_port_tb)
	$(call r20_unit_catch,mutant_slot_tag_spaced,mutant_slot_tag/bank_port_tb,bank_port_tb,+spaced +seed=2,to address)
	$(call r20_unit_mutate,mutant_valid_reset,gme_warp_vfilter.sv,grade1200/tb/mutant_valid_reset.patch)
	$(call r20_unit_build,vfilter_reset_tb,tb/models/ICGx1_ASAP7_75t_L.sv $(call r20_rtl,$(R20_UNIT_VERTICAL)) \
	  $(R20_UNIT)/mutant_valid_reset/gme_warp_vfilter.sv grade1200/tb/vfilter_reset_tb.sv,mutant_valid_reset/vfilter_reset_tb)
	$(call r20_unit_catch,mutant_valid_reset,mutant_valid_reset/vfilter_reset_tb,vfilter_reset_tb,+seed=1,after a reset)

# run the slice and the fill unit together at three hold densities
	$(foreach hold,0 20 50,$(call r20_unit_run,fill_port_hold$(hold),fill_port_tb,+holds=$(hold) +seed=$$(($(hold) + 7))))

# check that fill_ready high on a full slice fails the port rule
	$(call r20_unit_mutate,fill_ready_when_full,gme_port_slice.sv,grade1200/tb/port_slice_ready_when_full.patch)
	$(call r20_unit_build,fill_port_tb,$(R20_UNIT_MODELS) $(call r20_rtl,$(R20_FILL_PORT)) \
	  $(R20_UNIT)/fill_ready_when_full/gme_port_slice.sv grade1200/tb/fill_port_tb.sv,fill_ready_when_full/fill_port_tb)
	$(call r20_unit_catch,fill_ready_when_full,fill_ready_when_full/fill_port_tb,fill_port_tb,+holds=20 +seed=27,port rule: fill_ready 1 with 2 beats in the slice)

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
