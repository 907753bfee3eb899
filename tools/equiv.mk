# Equivalence check

EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_DIR := $(BLOCK_DIR)/equiv

# Reference RTL
# Release 1.3 is proved against release 1.1's RTL, whose ID is the same
# constant that 1.3's tie cells give.
EQUIV_DESIGN ?= $(DESIGN_JSON)
EQUIV_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV_DESIGN))

# Outputs left out
# The RTL ties scan_out low, and the layout drives it from the chains.
EQUIV_REMOVED_OUTPUTS := scan_out

# Libraries as in synthesis, SRAM view last
EQUIV_LIB_DIR := $(realpath $(PLATFORM_DIR))/lib/NLDM
EQUIV_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib
EQUIV_COMMA := ,
EQUIV_LIB_LIST := $(subst ' ','$(EQUIV_COMMA) ',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv

equiv: $(EQUIV_DIR)/verdict.txt

EQUIV_INPUTS = $(DESIGN_JSON) $(EQUIV_DESIGN) $(EQUIV_RTL_FILES) $(BLOCK_DIR)/synth/synth.v $(BLOCK_DIR)/place/place.odb \
  tools/equiv.mk tools/equiv/job.yaml tools/equiv/placed_netlist.tcl

$(EQUIV_DIR)/inputs.sha256: $(BLOCK_DIR)/place/place.odb FORCE
	$(call stamp,$(EQUIVALENCE_VERSION),$(EQUIV_INPUTS))

# Prove the placed netlist against the RTL
# eqcheck refuses inputs in its own folder and paths through a link, so it
# runs in the real folder with its inputs in in/. The synthesis stages guide
# it as hints.
$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $@ $(@D)/in $(@D)/report.json $(@D)/eqcheck.log
	@mkdir -p $(@D)/in

	@echo "Equivalence: writing the reference from the RTL"
	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_OUTPUTS)) --threads $(THREADS) \
	  --findings $(@D)/reference.findings -o $(@D)/in/reference.v $(EQUIV_RTL_FILES) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }

	@echo "Equivalence: writing the placed netlist"
	@LAYOUT_DB=$(abspath $(BLOCK_DIR)/place/place.odb) NETLIST=$(abspath $(@D)/in/place.v) \
	  REMOVED_OUTPUTS='$(EQUIV_REMOVED_OUTPUTS)' \
	  $(call lay_out,tools/equiv/placed_netlist.tcl,$(@D)/placed_netlist.log) \
	  || { tail -20 $(@D)/placed_netlist.log; exit 1; }
	@grep -h "^Equivalence netlist:" $(@D)/placed_netlist.log

	@echo "Equivalence: copying the synthesis stages and the job"
	@cp -r $(BLOCK_DIR)/synth/stages $(@D)/in/stages
	@sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv/job.yaml > $(@D)/job.yaml

	@echo "Equivalence: proving the placed netlist against the RTL in $$(realpath $(@D))"
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { grep -h "diagnosis\|Verdict" eqcheck.log; echo "Equivalence: failed, see $(@D)/eqcheck.log"; exit 1; }
	@grep -h "Verdict" $(@D)/eqcheck.log > $@
	@cat $@

# Mutant equivalence
# Sign-off mutant 106 of release 2.0 survives the bench because it changes
# nothing. eqcheck proves it on the block walker alone, and must refuse a
# wrong variant of the same line.

MUTANT_EQUIV_DIR := $(BUILD)/mutant_equiv
MUTANT_EQUIV_TOP := gme_model_blocks
MUTANT_PATCH ?= grade1200/equiv/mutant_106.patch
WRONG_VARIANT_PATCH ?= grade1200/equiv/wrong_variant.patch
mutant_equiv_files = $(call r20_rtl,gme_pkg.sv gme_clock_gate.sv)

.PHONY: r20-mutant-equiv

# Write the reference of one source copy: name
define mutant_equiv_reference
	@gatesyn ref --top $(MUTANT_EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
	  --findings $(MUTANT_EQUIV_DIR)/$(1).findings -o $(MUTANT_EQUIV_DIR)/in/$(1).v \
	  $(mutant_equiv_files) $(MUTANT_EQUIV_DIR)/$(1)/$(MUTANT_EQUIV_TOP).sv > $(MUTANT_EQUIV_DIR)/$(1).reference.log 2>&1 \
	  || { tail -20 $(MUTANT_EQUIV_DIR)/$(1).reference.log; echo "FAIL: no reference of $(1)"; exit 1; }
endef

# Write one variant's source, reference and netlist: name, patch
# The copy goes to standard output, because patch writes no file through the build folder's link.
define mutant_equiv_variant
	@echo "Mutant equivalence: writing $(1) from $(2)"
	@mkdir -p $(MUTANT_EQUIV_DIR)/$(1) $(MUTANT_EQUIV_DIR)/in/$(1)
	@patch -s -F 0 -r /dev/null -o - $(call r20_rtl,$(MUTANT_EQUIV_TOP).sv) $(2) > $(MUTANT_EQUIV_DIR)/$(1)/$(MUTANT_EQUIV_TOP).sv \
	  || { echo "FAIL: $(2) does not apply to $(call r20_rtl,$(MUTANT_EQUIV_TOP).sv)"; exit 1; }
	$(call mutant_equiv_reference,$(1))
	@gatesyn --top $(MUTANT_EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --same-polarity --registers keep --provable \
	  --threads $(THREADS) --stages $(MUTANT_EQUIV_DIR)/in/$(1)/stages -o $(MUTANT_EQUIV_DIR)/in/$(1)/netlist.v \
	  $(mutant_equiv_files) $(MUTANT_EQUIV_DIR)/$(1)/$(MUTANT_EQUIV_TOP).sv > $(MUTANT_EQUIV_DIR)/$(1).synth.log 2>&1 \
	  || { tail -20 $(MUTANT_EQUIV_DIR)/$(1).synth.log; echo "FAIL: $(1) does not synthesize"; exit 1; }
endef

# Prove one variant's netlist against one reference: reference, variant, EQUIVALENT or NOT-EQUIVALENT
# Only exit 0 counts as equal and only exit 1 with a difference at an output
# as refused. No answer, a refused input or a crash fails either way.
define mutant_equiv_prove
	@echo "Mutant equivalence: proving the $(2) netlist against the $(1) RTL, expecting $(3)"
	@sed -e "s|@GOLDEN@|$(1)|g" -e "s|@VARIANT@|$(2)|g" -e "s|@JOB@|$(2)_against_$(1)|g" -e "s|@TOP@|$(MUTANT_EQUIV_TOP)|g" \
	  -e "s|@LIBERTY_FILES@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/equiv/mutant_job.yaml > $(MUTANT_EQUIV_DIR)/$(2)_against_$(1).yaml
	@cd $$(realpath $(MUTANT_EQUIV_DIR)) && start=$$(date +%s) \
	  && { eqcheck --config $(2)_against_$(1).yaml > $(2)_against_$(1).log 2>&1; status=$$?; } \
	  && seconds=$$(($$(date +%s) - start)) \
	  && verdict=$$(grep -h "Verdict:" $(2)_against_$(1).log | tail -1 | sed 's/.*Verdict: //') \
	  && case "$(3):$$status:$$verdict" in \
	    "EQUIVALENT:0:EQUIVALENT (exit 0)"*) \
	      echo "PASS: the $(2) netlist equals the $(1) RTL ($$seconds s)";; \
	    "NOT-EQUIVALENT:1:NOT-EQUIVALENT (exit 1)") \
	      grep -q "Found difference for PO" $(2)_against_$(1).log \
	      || { echo "FAIL: the $(2) netlist was refused with no output named, see $(MUTANT_EQUIV_DIR)/$(2)_against_$(1).log"; exit 1; }; \
	      echo "PASS: the $(2) netlist is refused against the $(1) RTL, $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' \
	        $(2)_against_$(1).json) ($$seconds s)";; \
	    *) \
	      echo "FAIL: the $(2) netlist against the $(1) RTL ended with exit $$status, $${verdict:-no verdict}, expecting $(3)," \
	        "see $(MUTANT_EQUIV_DIR)/$(2)_against_$(1).log"; exit 1;; \
	  esac
endef

# Prove mutant 106 equal to the 2.0 block walker, and see the wrong variant refused
# Each netlist is proved against its own RTL first. Mode reset compares both
# ways, so the mutant's netlist equal to both references makes the two
# sources equal without trusting synthesis, and a refusal of the wrong
# variant's netlist is a difference of its source.
r20-mutant-equiv: r20-src
	@rm -rf $(MUTANT_EQUIV_DIR)
	@mkdir -p $(MUTANT_EQUIV_DIR)/original $(MUTANT_EQUIV_DIR)/in
	@echo "Mutant equivalence: writing the original from $(call r20_rtl,$(MUTANT_EQUIV_TOP).sv) in $(MUTANT_EQUIV_DIR)"
	@cp $(call r20_rtl,$(MUTANT_EQUIV_TOP).sv) $(MUTANT_EQUIV_DIR)/original/
	$(call mutant_equiv_reference,original)

	$(call mutant_equiv_variant,mutant,$(MUTANT_PATCH))
	$(call mutant_equiv_prove,mutant,mutant,EQUIVALENT)
	$(call mutant_equiv_prove,original,mutant,EQUIVALENT)

	$(call mutant_equiv_variant,wrong_variant,$(WRONG_VARIANT_PATCH))
	$(call mutant_equiv_prove,wrong_variant,wrong_variant,EQUIVALENT)
	$(call mutant_equiv_prove,original,wrong_variant,NOT-EQUIVALENT)

	@echo "PASS: mutant equivalence, $(MUTANT_PATCH) equals the original and $(WRONG_VARIANT_PATCH) is refused"
