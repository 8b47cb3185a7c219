# ----------------------------------------------------------------------------
# Makefile : tests, models, flow stages and sign-off of dmc
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
SIGNOFF  := signoff
CONFIG   := signoff/dmc.toml
OUT      := build/signoff

.PHONY: all test ci model own bench early place-own signoff clean macro-libs

all: test

# ============================================================================
# Sign-off copies of the register files' views (flow/macro_lib.py)
# ============================================================================

MACRO_LIBS := build/macros/fakeregfile_64x64.lib build/macros/fakeregfile_128x64.lib

macro-libs: $(MACRO_LIBS)

build/macros/%.lib: flow/macro_lib.py
	mkdir -p build/macros
	python3 flow/macro_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# ============================================================================
# Quick tests
# ============================================================================

own:
	bash tests/run_own.sh refmodel occ xcheck

bench: $(MACRO_LIBS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/bench

test: own bench

# ============================================================================
# Protocol models, outside CI
# ============================================================================

model:
	bash model/murphi/run.sh

# ============================================================================
# Flow stages
# ============================================================================

include flow.mk

# ============================================================================
# CI: quick tests, flow through global placement, early sign-off
# ============================================================================

early: $(MACRO_LIBS) | $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(OUT)/early

place-own: | $(FLOW_RESULTS)/3_place.odb
	bash tests/run_own.sh floorplan floorplan-negative

# The quick tests run beside the flow, whose placement takes most of the
# time, and print their log once both have ended. The placement check and
# the early sign-off then share the placed database.
ci: $(MACRO_LIBS)
	mkdir -p build
	$(MAKE) --no-print-directory test > build/ci-test.log 2>&1 & test_pid=$$!; \
	$(MAKE) --no-print-directory place && $(MAKE) --no-print-directory -j2 place-own early; \
	flow_status=$$?; \
	wait $$test_pid; test_status=$$?; \
	cat build/ci-test.log; \
	echo "ci: quick tests exit $$test_status, flow, placement check and early sign-off exit $$flow_status"; \
	[ $$test_status -eq 0 ] && [ $$flow_status -eq 0 ]

# ============================================================================
# Full sign-off
# ============================================================================

# Every result is rebuilt from the committed files where it is missing:
# flow to GDS, the threshold-voltage swap on the routed layout (variant vt,
# flow/eco_vt.tcl), the routed ECO on that (variant eco, flow/eco.tcl),
# then the whole sign-off and the own layout checks of the eco variant. Both run to the end, and either failing fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=
OWN_LAYOUT := occ xcheck scan-shift scan-shift-negative clock-tree clock-insertion clock-tree-negative \
              layout-final layout-final-negative

signoff: $(MACRO_LIBS) | $(FINAL_RESULTS)/6_final.odb
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(OUT)/full || status=1; \
	DMC_FINAL=$(FINAL_RESULTS)/6_final.odb bash tests/run_own.sh $(OWN_LAYOUT) || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF, netlists, SPEF and Liberty of the final layout
# (VIEWS_LAYOUT) and the SDC of each mode in build/views, then their checks
# (flow.mk, section "Hand-off views")
.PHONY: views

views: $(VIEWS_FILES) $(VIEWS_DIR)/sdc_reasons.rpt $(VIEWS_DIR)/sdc_flat_negative.rpt $(VIEWS_DIR)/compare.rpt
	cat $(VIEWS_DIR)/compare.rpt

clean:
	rm -rf build/*
