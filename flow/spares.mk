# Spare cell checks

# Check the spares of the finished block
# USED_SPARES lists the spares that metal fixes have taken, and the check
# judges only the others.
USED_SPARES ?= release13/used_spares.txt

.PHONY: spares
spares: $(BLOCK_DIR)/final/final.odb $(USED_SPARES)
	LAYOUT_DB=$(abspath $<) USED_SPARES=$(abspath $(USED_SPARES)) SPARES_STAGE=final \
	  $(call lay_out,scripts/check_spares.tcl,$(BLOCK_DIR)/final/spares.log) \
	  || { grep -h "^Spares:\|^FAIL\|rror" $(BLOCK_DIR)/final/spares.log; exit 1; }
	grep -h "^Spares:\|^PASS\|^NOTE" $(BLOCK_DIR)/final/spares.log

# Plant each fault into a copy of the finished block
# The check must fail on each with a FAIL line of the fault's own rule, since
# an error of another kind proves nothing about the rule. The line must also
# differ from that rule's line on the block itself, which may fail already.
SPARE_FAULTS ?= untied moved revision
FAULTY_SPARES := $(BLOCK_DIR)/faulty_spares

.PHONY: faulty_spares
faulty_spares: $(BLOCK_DIR)/final/final.odb $(USED_SPARES)
	mkdir -p $(FAULTY_SPARES); \
	LAYOUT_DB=$(abspath $<) USED_SPARES=$(abspath $(USED_SPARES)) SPARES_STAGE=final \
	  $(call lay_out,scripts/check_spares.tcl,$(FAULTY_SPARES)/check_spares.log) \
	  || grep -h "^FAIL" $(FAULTY_SPARES)/check_spares.log; \
	status=0; \
	for fault in $(SPARE_FAULTS); do \
	  case $$fault in \
	    untied) rule=tie_inputs ;; \
	    moved) rule=group_radius ;; \
	    revision) rule=revision_ties ;; \
	    *) echo "FAIL faulty spares $$fault: unknown fault"; exit 1 ;; \
	  esac; \
	  folder=$(abspath $(FAULTY_SPARES))/$$fault; \
	  mkdir -p $$folder; \
	  SPARE_FAULT=$$fault LAYOUT_DB=$(abspath $<) FAULTY_DB=$$folder/faulty.odb USED_SPARES=$(abspath $(USED_SPARES)) \
	    $(call lay_out,scripts/faulty_spares.tcl,$$folder/faulty_spares.log) \
	    || { tail -20 $$folder/faulty_spares.log; exit 1; }; \
	  grep -h "^Faulty spares:" $$folder/faulty_spares.log; \
	  if LAYOUT_DB=$$folder/faulty.odb USED_SPARES=$(abspath $(USED_SPARES)) SPARES_STAGE=final \
	    $(call lay_out,scripts/check_spares.tcl,$$folder/check_spares.log); then \
	    echo "FAIL faulty spares $$fault: the check passes"; status=1; \
	  elif ! grep -h "^FAIL $$rule " $$folder/check_spares.log \
	    | grep -qvxF -f $(FAULTY_SPARES)/check_spares.log; then \
	    grep -h "^FAIL\|rror" $$folder/check_spares.log; \
	    echo "FAIL faulty spares $$fault: the check fails without a new $$rule fault"; status=1; \
	  else \
	    grep -h "^FAIL" $$folder/check_spares.log; \
	    echo "PASS faulty spares $$fault: the check fails on $$rule"; \
	  fi; \
	done; \
	exit $$status
