# Release 1.4: the KEPT counter and ID revision 03, a metal-only change of release 1.3
#
# Its sources are release 1.3's with the patches of eco/1.4/ applied
# (make r14-src). The bench's model figures, the kept trials of each case
# result, are written beside them by eco/1.4/kept_trials.py. make r14-bench
# runs the bench on them, or the runs named in R14_RUNS.

R14_DIR ?= $(BUILD)/$(DESIGN_TOP)_r14
R14_SRC := $(R14_DIR)/src
R14_SOURCES := $(R14_SRC)/design.json
R14_PATCHES := eco/rtl.patch eco/tb.patch release13/rtl.patch eco/1.4/rtl.patch eco/1.4/tb.patch
R14_ADDED := $(sort $(wildcard release13/rtl/*.sv))
R14_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(R14_PATCHES) | sort -u)
R14_RUNS_FILE := eco/1.4/bench_runs.json
R14_KEPT := $(R14_SRC)/tb/gme_tb_kept.sv
R14_CASES := $(filter-out tests/cases/unit_%,$(sort $(wildcard tests/cases/*.hex)))
R14_MODEL := model/gme_model.py model/av1_tables.py eco/1.4/kept_trials.py

ifndef R14_LEVEL
.PHONY: r14-src r14-bench

# Sources of release 1.4
r14-src: $(R14_SOURCES)

$(R14_SRC).sha256: FORCE
	$(call stamp,patch $(R14_ADDED),$(R14_PATCHES) $(wildcard $(R14_PATCHED)) $(R14_ADDED) design.json eco/sources.py \
	  eco/bench_runs.json $(R14_RUNS_FILE) $(R14_MODEL) $(R14_CASES))

# Write the sources, then the kept trials into them, since the script empties the folder first
$(R14_SOURCES): $(R14_SRC).sha256
	python3 eco/sources.py --out $(R14_SRC) --design design.json $(addprefix --add ,$(R14_ADDED)) \
	  --runs $(R14_RUNS_FILE) --bench-add $(R14_KEPT) $(R14_PATCHES)
	python3 eco/1.4/kept_trials.py --out $(R14_KEPT) $(R14_CASES) || { rm -f $@; exit 1; }

# Bench runs of release 1.4
# The simulator takes the tie cells and the clock gate from their models.
R14_BENCH := $(R14_DIR)/bench
R14_RUNS ?=

r14-bench: $(R14_SOURCES)
	@mkdir -p $(R14_BENCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["+incdir+."] + d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	  $(R14_SOURCES) release13/models/gme_tie_cells.sv tb/models/ICGx1_ASAP7_75t_L.sv > $(R14_BENCH)/bench.f
	readarray -t runs < <(if [ -n "$(R14_RUNS)" ]; then printf '%s\n' $(R14_RUNS); \
	  else python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(R14_SOURCES); fi); \
	BENCH_LIST=$(abspath $(R14_BENCH)/bench.f) tb/run.sh $(R14_BENCH) "$${runs[@]}"
endif
