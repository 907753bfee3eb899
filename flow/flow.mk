# Block flow through placement

include tools/tools.mk

BUILD ?= build
DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BLOCK_DIR := $(BUILD)/$(DESIGN_TOP)
BUILD_DIR := $(abspath $(BLOCK_DIR))
export DESIGN_TOP BUILD_DIR

# Release variant of the layout scripts
# Empty for release 1.0, 1.2 for release 1.2. It is part of every layout
# stage's stamp.
LAYOUT_VARIANT ?=
LAYOUT_STAMP := $(LAYOUT_VERSION)$(if $(LAYOUT_VARIANT), variant $(LAYOUT_VARIANT))
export LAYOUT_VARIANT

CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scan.tcl flow/spares.tcl tools/layout_hooks.tcl

.PHONY: synth floorplan place FORCE
.DELETE_ON_ERROR:

synth: $(BLOCK_DIR)/synth/synth.v
floorplan: $(BLOCK_DIR)/floorplan/floorplan.odb
place: $(BLOCK_DIR)/place/place.odb

FORCE:

# Stamp a stage's inputs by content
# A stamp is rewritten only when the checksums of its inputs or the tool
# version change, so a stage reruns after an edit and never after a touch.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
# Release 2.0 is synthesized at its own core_clk period.
SYNTH_SDC := $(if $(filter 2.0,$(LAYOUT_VARIANT)),constraints/func_1200.sdc,constraints/func.sdc)
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)

$(BLOCK_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(SYNTH_SDC),$(SYNTH_INPUTS))

$(BLOCK_DIR)/synth/synth.v: $(BLOCK_DIR)/synth/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(@D)/rtl.f
	$(call synthesize,$(DESIGN_TOP),$(@D)/rtl.f,$(SYNTH_SDC),$(@D),$(@D)/synth.log) \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	sed -n '/^cells\|^registers\|^area/s/^/Synthesis: /p' $(@D)/reports/results.txt

# Floorplan, scan flops, taps and power grid
# Release 1.2 takes its pins from release 1.1's abstract, and releases 2.0
# and 1.3 from release 1.2's.
FROZEN_PINS := $(if $(filter 1.2,$(LAYOUT_VARIANT)),views/1.1/$(DESIGN_TOP).lef)$(if $(filter 2.0 1.3,$(LAYOUT_VARIANT)),views/1.2/$(DESIGN_TOP).lef)
FLOORPLAN_INPUTS := $(BLOCK_DIR)/synth/synth.v $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/port_buffers.tcl flow/abstract_pins.tcl $(FROZEN_PINS) $(CONSTRAINTS)

$(BLOCK_DIR)/floorplan/inputs.sha256: $(BLOCK_DIR)/synth/synth.v FORCE
	$(call stamp,$(LAYOUT_STAMP),$(FLOORPLAN_INPUTS))

$(BLOCK_DIR)/floorplan/floorplan.odb: $(BLOCK_DIR)/floorplan/inputs.sha256
	$(call lay_out,flow/floorplan.tcl,$(@D)/floorplan.log) \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep -h "^Floorplan:" $(@D)/floorplan.log

# Global placement, scan chains, repair and detailed placement
PLACE_INPUTS := $(BLOCK_DIR)/floorplan/floorplan.odb $(LAYOUT_SCRIPTS) flow/place.tcl $(CONSTRAINTS)

$(BLOCK_DIR)/place/inputs.sha256: $(BLOCK_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_STAMP),$(PLACE_INPUTS))

$(BLOCK_DIR)/place/place.odb: $(BLOCK_DIR)/place/inputs.sha256
	$(call lay_out,flow/place.tcl,$(@D)/place.log) \
	  || { tail -20 $(@D)/place.log; exit 1; }
	grep -h "^Placement:" $(@D)/place.log

# Stall and enable slack of the placed block
.PHONY: stall_slack
stall_slack: $(BLOCK_DIR)/place/place.odb
	LAYOUT_DB=$(abspath $<) $(call lay_out,scripts/report_stall_slack.tcl,$(BLOCK_DIR)/place/stall_slack.log) \
	  || { tail -20 $(BLOCK_DIR)/place/stall_slack.log; exit 1; }
	grep -h "^Stall slack:" $(BLOCK_DIR)/place/stall_slack.log

# Floorplan and scan targets of the placed and the final block
# $(call check_floorplan,DATABASE,LOG[,SPEF])
.PHONY: check_floorplan check_floorplan_final
define check_floorplan
	LAYOUT_DB=$(abspath $(1)) SPEF_FILE=$(if $(3),$(abspath $(3))) \
	  $(call lay_out,scripts/check_floorplan.tcl,$(2)) \
	  || { grep -h "^PASS\|^FAIL\|^NOTE\|rror" $(2); exit 1; }
	grep -h "^PASS\|^FAIL\|^NOTE" $(2)
endef

check_floorplan: $(BLOCK_DIR)/place/place.odb
	$(call check_floorplan,$<,$(BLOCK_DIR)/place/check_floorplan.log)

# The final check is the one that the views depend on, so it runs once.
check_floorplan_final: $(BLOCK_DIR)/final/floorplan.passed
	grep -h "^PASS\|^FAIL\|^NOTE" $(BLOCK_DIR)/final/check_floorplan.log

# Faulty floorplans for the floorplan check
# Each database is the placed block but for one fault: on the first
# fill_data input a second cell pin on the port net, or the port buffer cut
# from it, or the core_clk chains stitched column by column. The check must fail
# on each with a FAIL line of the fault's own rule (port buffers, scan wire),
# since an error of another kind proves nothing about the rule.
FLOORPLAN_FAULTS ?= second_load unconnected column_chains
FAULTY_FLOORPLAN := $(BLOCK_DIR)/faulty_floorplan

.PHONY: faulty_floorplan
faulty_floorplan: $(BLOCK_DIR)/place/place.odb
	status=0; \
	for fault in $(FLOORPLAN_FAULTS); do \
	  rule=$$(if [ $$fault = column_chains ]; then echo scan_wire; else echo port_buffers; fi); \
	  folder=$(abspath $(FAULTY_FLOORPLAN))/$$fault; \
	  mkdir -p $$folder; \
	  FLOORPLAN_FAULT=$$fault LAYOUT_DB=$(abspath $<) FAULTY_DB=$$folder/faulty.odb \
	    $(call lay_out,scripts/faulty_floorplan.tcl,$$folder/faulty_floorplan.log) \
	    || { tail -20 $$folder/faulty_floorplan.log; exit 1; }; \
	  grep -h "^Faulty floorplan:" $$folder/faulty_floorplan.log; \
	  if LAYOUT_DB=$$folder/faulty.odb SPEF_FILE= $(call lay_out,scripts/check_floorplan.tcl,$$folder/check_floorplan.log); then \
	    echo "FAIL faulty floorplan $$fault: the check passes"; status=1; \
	  elif ! grep -q "^FAIL $$rule " $$folder/check_floorplan.log; then \
	    grep -h "^FAIL\|rror" $$folder/check_floorplan.log; \
	    echo "FAIL faulty floorplan $$fault: the check fails without a $$rule fault"; status=1; \
	  else \
	    grep -h "^FAIL" $$folder/check_floorplan.log; \
	    echo "PASS faulty floorplan $$fault: the check fails"; \
	  fi; \
	done; \
	exit $$status

# Faulty constraint reading for the stages' SRAM hold uncertainty check
# A session that reads the func mode's first file alone, as the routing
# stage once did, must stop on the check.
.PHONY: faulty_constraints
faulty_constraints: $(BLOCK_DIR)/cts/cts.odb
	mkdir -p $(BLOCK_DIR)/faulty_constraints
	LAYOUT_DB=$(abspath $<) $(call lay_out,scripts/faulty_constraints.tcl,$(BLOCK_DIR)/faulty_constraints/faulty_constraints.log) \
	  || { grep -h "^Faulty\|^FAIL\|rror" $(BLOCK_DIR)/faulty_constraints/faulty_constraints.log; exit 1; }
	grep -h "^Faulty constraints: .*SRAM\|^PASS" $(BLOCK_DIR)/faulty_constraints/faulty_constraints.log

# Slack of the paths between core_clk and axi_clk, with the clock pin skew
.PHONY: crossing_slack
crossing_slack: $(BLOCK_DIR)/place/place.odb
	LAYOUT_DB=$(abspath $<) $(call lay_out,scripts/report_crossing_slack.tcl,$(BLOCK_DIR)/place/crossing_slack.log) \
	  || { grep -h "^Crossing slack:\|rror" $(BLOCK_DIR)/place/crossing_slack.log; exit 1; }
	grep -h "^Crossing slack:" $(BLOCK_DIR)/place/crossing_slack.log

# Layout stages after placement
.PHONY: cts route finish gds views
cts: $(BLOCK_DIR)/cts/cts.odb
route: $(BLOCK_DIR)/route/route.odb
finish: $(BLOCK_DIR)/final/final.odb
gds: $(BLOCK_DIR)/final/final.gds
VIEW_MODES := func shift
views: $(addprefix $(BLOCK_DIR)/views/$(DESIGN_TOP),.lef _SS.lib _FF.lib .v .spef .gds $(VIEW_MODES:%=_%.sdc))

# Clock trees and timing repair
CTS_INPUTS := $(BLOCK_DIR)/place/place.odb $(LAYOUT_SCRIPTS) flow/cts.tcl $(CONSTRAINTS)

$(BLOCK_DIR)/cts/inputs.sha256: $(BLOCK_DIR)/place/place.odb FORCE
	$(call stamp,$(LAYOUT_STAMP),$(CTS_INPUTS))

$(BLOCK_DIR)/cts/cts.odb: $(BLOCK_DIR)/cts/inputs.sha256
	$(call lay_out,flow/cts.tcl,$(@D)/cts.log) \
	  || { tail -20 $(@D)/cts.log; exit 1; }
	grep -h "^Clock tree:" $(@D)/cts.log

# Global and detailed routing
ROUTE_INPUTS := $(BLOCK_DIR)/cts/cts.odb $(LAYOUT_SCRIPTS) flow/route.tcl $(CONSTRAINTS)

$(BLOCK_DIR)/route/inputs.sha256: $(BLOCK_DIR)/cts/cts.odb FORCE
	$(call stamp,$(LAYOUT_STAMP),$(ROUTE_INPUTS))

$(BLOCK_DIR)/route/route.odb: $(BLOCK_DIR)/route/inputs.sha256
	$(call lay_out,flow/route.tcl,$(@D)/route.log) \
	  || { tail -20 $(@D)/route.log; exit 1; }
	grep -h "^Route:" $(@D)/route.log

# Clock skew ECO on the routed layout
# Release 1.3 only: a list of clock buffers to swap to another threshold
# voltage, which finish applies.
SKEW_ECO := $(filter 1.3,$(LAYOUT_VARIANT))
SKEW_SWAPS := $(if $(SKEW_ECO),$(BLOCK_DIR)/skew/clock_swaps.txt)
SKEW_INPUTS := $(BLOCK_DIR)/route/route.odb $(LAYOUT_SCRIPTS) flow/clock_skew.tcl $(CONSTRAINTS)

.PHONY: skew
skew: $(BLOCK_DIR)/skew/clock_swaps.txt

$(BLOCK_DIR)/skew/inputs.sha256: $(BLOCK_DIR)/route/route.odb FORCE
	$(call stamp,$(LAYOUT_STAMP),$(SKEW_INPUTS))

$(BLOCK_DIR)/skew/clock_swaps.txt: $(BLOCK_DIR)/skew/inputs.sha256
	$(call lay_out,flow/clock_skew.tcl,$(@D)/skew.log) \
	  || { tail -20 $(@D)/skew.log; exit 1; }
	grep -h "^Skew:" $(@D)/skew.log

# Fill, extraction and final timing
FINAL_FILES := $(addprefix $(BLOCK_DIR)/final/final,.odb .def .v .spef .sdc)
FINISH_INPUTS := $(BLOCK_DIR)/route/route.odb $(SKEW_SWAPS) $(LAYOUT_SCRIPTS) flow/finish.tcl $(CONSTRAINTS)

$(BLOCK_DIR)/final/inputs.sha256: $(BLOCK_DIR)/route/route.odb $(SKEW_SWAPS) FORCE
	$(call stamp,$(LAYOUT_STAMP),$(FINISH_INPUTS))

$(FINAL_FILES) &: $(BLOCK_DIR)/final/inputs.sha256
	$(call lay_out,flow/finish.tcl,$(BLOCK_DIR)/final/finish.log) \
	  || { tail -20 $(BLOCK_DIR)/final/finish.log; exit 1; }
	grep -h "^Final:" $(BLOCK_DIR)/final/finish.log

# GDS merged with the cell layouts
# KLayout streams the DEF with the kit's layer map and fills each cell with
# its own layout. The SRAM has no layout and stays an empty cell.
PYTHON_EXE ?= python3
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c "import klayout; print(klayout.__version__)" 2>/dev/null)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BLOCK_DIR)/final/gds.sha256: $(BLOCK_DIR)/final/final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$(BLOCK_DIR)/final/final.def flow/gds.py)

$(BLOCK_DIR)/final/final.gds: $(BLOCK_DIR)/final/gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(BLOCK_DIR)/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --cells $(GDS_CELLS) --top $(DESIGN_TOP) --allow-empty 'fakeram*' --out $@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	grep -h "^gds:" $(@D)/gds.log

# Hand-off views
# The views are made only from a layout that passes the floorplan check,
# because the abstract frees the declared notch whatever the layout leaves
# in it. Each Liberty view comes from a session with its corner alone, and
# each mode's constraints from a session of their own.
$(BLOCK_DIR)/final/floorplan.passed: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef scripts/check_floorplan.tcl $(LAYOUT_SCRIPTS)
	rm -f $@
	$(call check_floorplan,$<,$(@D)/check_floorplan.log,$(BLOCK_DIR)/final/final.spef)
	touch $@

$(BLOCK_DIR)/views/inputs.sha256: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/floorplan.passed FORCE
	$(call stamp,$(LAYOUT_STAMP),$(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef $(LAYOUT_SCRIPTS) flow/views.tcl flow/views_sdc.tcl $(CONSTRAINTS))

$(BLOCK_DIR)/views/$(DESIGN_TOP)_SS.lib $(BLOCK_DIR)/views/$(DESIGN_TOP).lef &: $(BLOCK_DIR)/views/inputs.sha256
	VIEW_CORNER=slow $(call lay_out,flow/views.tcl,$(@D)/views_slow.log) \
	  || { tail -20 $(@D)/views_slow.log; exit 1; }
	grep -h "^Views:" $(@D)/views_slow.log

$(BLOCK_DIR)/views/$(DESIGN_TOP)_FF.lib: $(BLOCK_DIR)/views/inputs.sha256
	VIEW_CORNER=fast $(call lay_out,flow/views.tcl,$(@D)/views_fast.log) \
	  || { tail -20 $(@D)/views_fast.log; exit 1; }
	grep -h "^Views:" $(@D)/views_fast.log

$(BLOCK_DIR)/views/$(DESIGN_TOP)_%.sdc: $(BLOCK_DIR)/views/inputs.sha256
	VIEW_MODE=$* $(call lay_out,flow/views_sdc.tcl,$(@D)/views_$*.log) \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
	grep -h "^Views:" $(@D)/views_$*.log

$(BLOCK_DIR)/views/$(DESIGN_TOP).%: $(BLOCK_DIR)/final/final.% $(BLOCK_DIR)/views/inputs.sha256
	cp $< $@

# Views kept with the release
# The abstract and the timing views are committed under views/, where the
# sign-off's rebuilt check compares them with the ones just built.
RELEASE_VIEWS := $(addprefix $(DESIGN_TOP),.lef _SS.lib _FF.lib)
RELEASE_VIEWS_DIR ?= views

.PHONY: release-views
release-views: $(addprefix $(BLOCK_DIR)/views/,$(RELEASE_VIEWS))
	mkdir -p $(RELEASE_VIEWS_DIR)
	cp $^ $(RELEASE_VIEWS_DIR)/
	@echo "Views: copied $(RELEASE_VIEWS) into $(RELEASE_VIEWS_DIR)/"

# Abstract against the frozen one
# The chip places the block by its abstract, which must not change.
.PHONY: check_abstract
FROZEN_ABSTRACT ?= views/1.1/$(DESIGN_TOP).lef
check_abstract: $(BLOCK_DIR)/views/$(DESIGN_TOP).lef
	@if cmp -s $< $(FROZEN_ABSTRACT); then \
	  echo "PASS abstract              $< equals $(FROZEN_ABSTRACT)"; \
	else \
	  echo "FAIL abstract              $< differs from $(FROZEN_ABSTRACT)"; diff $(FROZEN_ABSTRACT) $< | head -20; exit 1; \
	fi

# SRAM input hold of the final layout
.PHONY: sram_hold
sram_hold: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef
	LAYOUT_DB=$(abspath $<) SPEF_FILE=$(abspath $(BLOCK_DIR)/final/final.spef) \
	  $(call lay_out,scripts/report_sram_hold.tcl,$(BLOCK_DIR)/final/report_sram_hold.log) \
	  || { grep -h "^SRAM hold:\|^PASS\|^FAIL\|rror" $(BLOCK_DIR)/final/report_sram_hold.log; exit 1; }
	grep -h "^SRAM hold:\|^PASS\|^FAIL" $(BLOCK_DIR)/final/report_sram_hold.log

# Views as the chip reads them
# Each corner is timed twice: the block from its routed database, and a
# wrapper around the abstract and the timing view. CHECKED_VIEWS names
# another folder of views to check, such as one of faulty_views.
CHECKED_VIEWS ?= $(BLOCK_DIR)/views
CHECK_VIEWS_LOG := $(CHECKED_VIEWS)/check_views

.PHONY: check_views
check_views: $(addprefix $(CHECKED_VIEWS)/,$(RELEASE_VIEWS)) $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef
	status=0; \
	for corner in slow fast; do \
	  for side in block view; do \
	    CHECK_SIDE=$$side CHECK_CORNER=$$corner VIEWS_DIR=$(abspath $(CHECKED_VIEWS)) \
	      $(call lay_out,scripts/check_views.tcl,$(CHECK_VIEWS_LOG)_$${corner}_$$side.log) \
	      || { grep -h "rror" $(CHECK_VIEWS_LOG)_$${corner}_$$side.log; status=1; }; \
	    grep -h "^PASS\|^FAIL\|^NOTE" $(CHECK_VIEWS_LOG)_$${corner}_$$side.log; \
	  done; \
	done; \
	exit $$status

# Faulty views for the view check
# Each folder holds the good abstract and views but for one fault: the slow
# view with the clock pins' drivers counted into its arcs, or the fast view
# made with both corners loaded. check_views must fail on each.
FAULTY_VIEWS := $(BLOCK_DIR)/faulty_views

.PHONY: faulty_views
faulty_views: $(BLOCK_DIR)/views/inputs.sha256 $(addprefix $(BLOCK_DIR)/views/,$(RELEASE_VIEWS))
	for fault in drivers corners; do \
	  mkdir -p $(FAULTY_VIEWS)/$$fault; \
	  cp $(addprefix $(BLOCK_DIR)/views/,$(RELEASE_VIEWS)) $(FAULTY_VIEWS)/$$fault/; \
	  VIEW_FAULT=$$fault FAULTY_DIR=$(abspath $(FAULTY_VIEWS))/$$fault \
	    $(call lay_out,scripts/faulty_views.tcl,$(FAULTY_VIEWS)/$$fault/faulty_views.log) \
	    || { tail -20 $(FAULTY_VIEWS)/$$fault/faulty_views.log; exit 1; }; \
	  grep -h "^Faulty views:" $(FAULTY_VIEWS)/$$fault/faulty_views.log; \
	done

# Clock tree figures of the final layout
.PHONY: report_clocks report_vt
report_clocks: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef
	LAYOUT_DB=$(abspath $<) SPEF_FILE=$(abspath $(BLOCK_DIR)/final/final.spef) \
	  $(call lay_out,scripts/report_clocks.tcl,$(BLOCK_DIR)/final/report_clocks.log) \
	  || { grep -h "^PASS\|^FAIL\|^NOTE\|rror" $(BLOCK_DIR)/final/report_clocks.log; exit 1; }
	grep -h "^PASS\|^FAIL\|^NOTE" $(BLOCK_DIR)/final/report_clocks.log

# Clock gating of the final layout and the clock power of the workload
# The power figures are the sign-off's, from its report on the same final DEF.
.PHONY: report_clock_gating
POWER_REPORT ?= $(BUILD)/signoff/$(DESIGN_TOP)/report.json

report_clock_gating: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.def
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(BLOCK_DIR)/final/final.def POWER_REPORT=$(abspath $(POWER_REPORT)) \
	  $(call lay_out,scripts/report_clock_gating.tcl,$(BLOCK_DIR)/final/report_clock_gating.log) \
	  || { grep -h "^Clock gating:\|rror" $(BLOCK_DIR)/final/report_clock_gating.log; exit 1; }
	grep -h "^Clock gating:" $(BLOCK_DIR)/final/report_clock_gating.log

# SLVT share of the final layout
report_vt: $(BLOCK_DIR)/final/final.odb
	LAYOUT_DB=$(abspath $<) $(call lay_out,scripts/report_vt.tcl,$(BLOCK_DIR)/final/report_vt.log) \
	  || { grep -h "^Vt:\|^PASS\|^FAIL\|rror" $(BLOCK_DIR)/final/report_vt.log; exit 1; }
	grep -h "^Vt:\|^PASS\|^FAIL" $(BLOCK_DIR)/final/report_vt.log

# Timing ECO on the final layout, run only when the final timing needs it
.PHONY: eco
eco: $(BLOCK_DIR)/final/final.odb $(BLOCK_DIR)/final/final.spef
	mkdir -p $(BLOCK_DIR)/eco
	$(call lay_out,flow/eco.tcl,$(BLOCK_DIR)/eco/eco.log) \
	  || { tail -20 $(BLOCK_DIR)/eco/eco.log; exit 1; }
	grep -h "^ECO:" $(BLOCK_DIR)/eco/eco.log
