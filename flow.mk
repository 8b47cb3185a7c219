# ============================================================================
# flow.mk : ORFS stages and floorplan checks of dmc
# ============================================================================

# Each stage runs again from the saved database of the stage before it, and
# builds that one first only when it is missing. ORFS runs from the
# project's root, so every path in the flow is relative to it.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_VARIANT  ?= base
FLOW_WORK      = build/flow
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/dmc/$(FLOW_VARIANT)
FLOW_CHECK     = $(FLOW_WORK)/check/$(FLOW_VARIANT)
# The final layout before the ECO: the base variant after the threshold-voltage swap
VT_RESULTS     = $(FLOW_WORK)/results/asap7/dmc/vt
# The final layout: the routed ECO's result on the vt variant
FINAL_RESULTS  = $(FLOW_WORK)/results/asap7/dmc/eco

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_MAKE      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
                 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final

synth:
	$(FLOW_MAKE) clean_synth synth

floorplan: | $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_MAKE) do-floorplan

place: | $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

cts: | $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts

# Routing runs at ROUTE_CORES threads (detailed routing is most of the
# flow's time, and its results repeat at a fixed thread count).
ROUTE_CORES ?= 12
route: | $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES) do-route

final: | $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds

$(FLOW_RESULTS)/1_synth.odb:
	$(MAKE) -f flow.mk synth
$(FLOW_RESULTS)/2_floorplan.odb: | $(FLOW_RESULTS)/1_synth.odb
	$(MAKE) -f flow.mk floorplan
$(FLOW_RESULTS)/3_place.odb: | $(FLOW_RESULTS)/2_floorplan.odb
	$(MAKE) -f flow.mk place
$(FLOW_RESULTS)/4_cts.odb: | $(FLOW_RESULTS)/3_place.odb
	$(MAKE) -f flow.mk cts
$(FLOW_RESULTS)/5_route.odb: | $(FLOW_RESULTS)/4_cts.odb
	$(MAKE) -f flow.mk route
$(FLOW_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/5_route.odb
	$(MAKE) -f flow.mk final

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

FLOW_CHECK_RUN = DMC_CONFIG=flow/config.mk openroad -no_init -threads 4 -exit flow/check_floorplan.tcl

.PHONY: place-check place-check-test

place-check: | $(FLOW_RESULTS)/3_place.odb
	DMC_LAYOUT=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK_RUN)

# The check must also be seen to fail: a copy of the placed DEF with one
# mesh pin moved to the east edge.
place-check-test: | $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_CHECK)
	DMC_LAYOUT=$(FLOW_RESULTS)/3_place.odb DMC_CHECK_DIR=$(FLOW_CHECK) \
	  openroad -no_init -exit flow/move_pin.tcl > $(FLOW_CHECK)/move_pin.log
	DMC_LAYOUT=$(FLOW_CHECK)/placed.def $(FLOW_CHECK_RUN)
	if DMC_LAYOUT=$(FLOW_CHECK)/moved_pin.def $(FLOW_CHECK_RUN) > $(FLOW_CHECK)/moved_pin.log 2>&1; then \
	  echo "floorplan check passed a DEF with mesh_req_valid on the east edge"; exit 1; \
	fi
	grep 'FAIL.*mesh_req_valid' $(FLOW_CHECK)/moved_pin.log

# ----------------------------------------------------------------------------
# Placed timing by mode
# ----------------------------------------------------------------------------

FLOW_MODES   = func shift capture
FLOW_CORNERS = SS FF

.PHONY: place-timing

place-timing: | $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_CHECK)
	for mode in $(FLOW_MODES); do for corner in $(FLOW_CORNERS); do \
	  DMC_LAYOUT=$(FLOW_RESULTS)/3_place.odb DMC_MODE=$$mode DMC_CORNER=$$corner \
	    openroad -no_init -threads 4 -exit flow/report_modes.tcl > $(FLOW_CHECK)/timing_$${mode}_$${corner}.log 2>&1 || exit 1; \
	  grep -E '^(wns|tns|worst slack)' $(FLOW_CHECK)/timing_$${mode}_$${corner}.log | sed "s/^/$$mode $$corner  /"; \
	done; done

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

.PHONY: place-image

place-image: | $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_CHECK)
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_CHECK)/image.def' > $(FLOW_CHECK)/image.tcl
	openroad -no_init -exit $(FLOW_CHECK)/image.tcl > $(FLOW_CHECK)/image.log
	klayout -b -rd source=$(FLOW_CHECK)/image.def -rd png=$(FLOW_CHECK)/place.png -r flow/layout_image.py

.PHONY: route-image final-image

# routing layers M2 to M7 of the final GDS, variant eco
# (runs/img/*_route.png)
route-image: | $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(FLOW_WORK)/check/eco
	klayout -b -rd gds=$(FINAL_RESULTS)/6_final.gds -rd png=$(FLOW_WORK)/check/eco/route.png -r flow/gds_image.py

# cells of the final layout by kind, with the register files and clock
# controllers named and the pins on the edges (runs/img/*_final.png)
final-image: | $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(FLOW_WORK)/check/eco
	klayout -b -rd source=$(FINAL_RESULTS)/6_final.def -rd png=$(FLOW_WORK)/check/eco/final_place.png -rd pixels=1600 \
	  -r flow/layout_image.py

# ----------------------------------------------------------------------------
# Published pin order
# ----------------------------------------------------------------------------

.PHONY: pin-table

# The table in doc/ is generated from the placed pins, which the pin-order
# file alone decides.
pin-table: | $(FLOW_RESULTS)/3_place.odb
	DMC_LAYOUT=$(FLOW_RESULTS)/3_place.odb DMC_TABLE=doc/pinout_table.rst \
	  openroad -no_init -exit flow/pin_table.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_LAYOUT  ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS      = $(VIEWS_LAYOUT:.odb=.gds)
VIEWS_DIR      = build/views
VIEWS_MODES    = func shift capture
VIEWS_CORNERS  = SS TT FF
VIEWS_PORT     = dfi_address[4]
VIEWS_SPEF     = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/dmc_%.spef)
VIEWS_LIBS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=$(VIEWS_DIR)/dmc_$(corner)_%.lib))
VIEWS_SDC      = $(VIEWS_MODES:%=constraints/%.sdc)
VIEWS_SDC_ALL  = $(VIEWS_SDC) $(sort $(shell sed -n 's|^source \(constraints/[^ ]*\)|\1|p' $(VIEWS_SDC)))
VIEWS_SDC_FLAT = $(VIEWS_MODES:%=$(VIEWS_DIR)/constraints/dmc_%.sdc)
VIEWS_FILES    = $(VIEWS_DIR)/dmc.gds $(VIEWS_DIR)/dmc.lef $(VIEWS_DIR)/dmc.v $(VIEWS_DIR)/dmc_pg.v \
                 $(VIEWS_SPEF) $(VIEWS_LIBS) $(VIEWS_SDC_FLAT)

# A step that fails prints the end of its log. Warnings are shown always,
# because several of them mean that a view is incomplete.
VIEWS_RUN      = DMC_LAYOUT=$(VIEWS_LAYOUT) DMC_VIEWS=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
                 openroad -no_init -threads 4 -exit
VIEWS_LOG      = || { tail -20 $$log; exit 1; }; grep -h -i 'warning' $$log | sort | uniq -c || true

# Each openroad session of the views runs alone at 4 threads.
.NOTPARALLEL: views

# The flow streams the GDS after the database, so an older GDS belongs to
# an earlier layout.
$(VIEWS_DIR)/dmc.gds: $(VIEWS_LAYOUT) $(VIEWS_GDS)
	test $(VIEWS_GDS) -nt $(VIEWS_LAYOUT) || { echo "$(VIEWS_GDS) is older than $(VIEWS_LAYOUT)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/dmc.lef $(VIEWS_DIR)/dmc.v $(VIEWS_DIR)/dmc_pg.v &: $(VIEWS_LAYOUT) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	log=$(VIEWS_DIR)/logs/views.log; $(VIEWS_RUN) flow/views.tcl > $$log 2>&1 $(VIEWS_LOG)

$(VIEWS_SPEF) &: $(VIEWS_LAYOUT) flow/views_spef.tcl
	mkdir -p $(VIEWS_DIR)/logs
	log=$(VIEWS_DIR)/logs/spef.log; $(VIEWS_RUN) flow/views_spef.tcl > $$log 2>&1 $(VIEWS_LOG)

# The Liberty models of a routed layout read its SPEF, so the SPEF comes
# first. Each model is written in a session of its own.
$(VIEWS_DIR)/dmc_%.lib: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_SDC_ALL) flow/views_timing.tcl
	mkdir -p $(VIEWS_DIR)/logs
	log=$(VIEWS_DIR)/logs/timing_$*.log; corner_mode=$*; corner=$${corner_mode%%_*}; \
	DMC_CORNER=$$corner DMC_MODE=$${corner_mode#*_} DMC_SPEF=$(VIEWS_DIR)/dmc_$$corner.spef \
	DMC_PORT='$(VIEWS_PORT)' DMC_LIBERTY=$@ \
	  $(VIEWS_RUN) flow/views_timing.tcl > $$log 2>&1 $(VIEWS_LOG)

# One stand-alone SDC per mode (flow/views_sdc_flat.tcl): the mode's files
# in one, with the sign-off helper's reference pins written out for this
# layout. The port timing under it must equal that under the mode's
# own SDC (flow/views_sdc_check.tcl), or the file is removed.
$(VIEWS_DIR)/constraints/dmc_%.sdc: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_SDC_ALL) flow/views_sdc_flat.tcl flow/views_sdc_check.tcl
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/constraints
	log=$(VIEWS_DIR)/logs/sdc_flat_$*.log; DMC_MODE=$* $(VIEWS_RUN) flow/views_sdc_flat.tcl > $$log 2>&1 $(VIEWS_LOG)
	for kind in own flat; do \
	  sdc=$$([ $$kind = own ] && echo constraints/$*.sdc || echo $@); log=$(VIEWS_DIR)/logs/sdc_check_$*_$$kind.log; \
	  DMC_SDC=$$sdc $(VIEWS_RUN) flow/views_sdc_check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $@; exit 1; }; \
	  grep '^ports\? ' $$log > $(VIEWS_DIR)/logs/sdc_check_$*_$$kind.txt; \
	done
	test $$(grep -c . $(VIEWS_DIR)/logs/sdc_check_$*_own.txt) -eq 6 || { rm -f $@; exit 1; }
	diff $(VIEWS_DIR)/logs/sdc_check_$*_own.txt $(VIEWS_DIR)/logs/sdc_check_$*_flat.txt || { rm -f $@; exit 1; }

# The comparison must fail on a copy of the func file whose mesh budgets
# lost their reference pin.
$(VIEWS_DIR)/sdc_flat_negative.rpt: $(VIEWS_DIR)/constraints/dmc_func.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(VIEWS_DIR)/logs/dmc_func_no_reference.sdc
	! cmp -s $< $(VIEWS_DIR)/logs/dmc_func_no_reference.sdc
	log=$(VIEWS_DIR)/logs/sdc_check_func_negative.log; \
	DMC_SDC=$(VIEWS_DIR)/logs/dmc_func_no_reference.sdc $(VIEWS_RUN) flow/views_sdc_check.tcl > $$log 2>&1 $(VIEWS_LOG); \
	grep '^ports\? ' $$log > $(VIEWS_DIR)/logs/sdc_check_func_negative.txt
	if diff $(VIEWS_DIR)/logs/sdc_check_func_own.txt $(VIEWS_DIR)/logs/sdc_check_func_negative.txt > $@; then \
	  echo "the SDC comparison passed a copy without the reference pin"; rm -f $@; exit 1; \
	fi

# Every exception in the handed-off SDC needs a reason comment. The check
# must also fail on a copy of crossings.sdc without the reset's reason.
$(VIEWS_DIR)/sdc_reasons.rpt: $(VIEWS_SDC_FLAT) flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR)/logs
	log=$(VIEWS_DIR)/logs/sdc_reasons.log; \
	tclsh flow/views_sdc.tcl $(VIEWS_SDC_FLAT) > $$log 2>&1 || { cat $$log; exit 1; }
	sed '/^# nrst_n and mrst_n/,/section 4\.3\.$$/d' constraints/crossings.sdc > $(VIEWS_DIR)/logs/crossings_no_reason.sdc
	if tclsh flow/views_sdc.tcl $(VIEWS_DIR)/logs/crossings_no_reason.sdc > $(VIEWS_DIR)/logs/sdc_reasons_negative.log 2>&1; then \
	  echo "the reason check passed crossings.sdc without the reset's reason"; exit 1; \
	fi
	grep 'NO REASON .* set_max_delay' $(VIEWS_DIR)/logs/sdc_reasons_negative.log
	cp $(VIEWS_DIR)/logs/sdc_reasons.log $@

# Pins, cell counts, extraction and one clock-to-output against the
# layout. The comparison must also fail on a copy of the views with the
# first pin moved by 1 um and the first instance left out of the netlist.
VIEWS_COMPARE  = DMC_LAYOUT=$(VIEWS_LAYOUT) DMC_FLOW_SPEF=$(VIEWS_LAYOUT:.odb=.spef) DMC_PORT='$(VIEWS_PORT)' \
                 FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 4 -exit flow/views_compare.tcl
VIEWS_BAD      = $(VIEWS_DIR)/logs/bad

$(VIEWS_DIR)/compare.rpt: $(VIEWS_FILES) flow/views_compare.tcl
	log=$(VIEWS_DIR)/logs/compare.log; DMC_VIEWS=$(VIEWS_DIR) $(VIEWS_COMPARE) > $$log 2>&1 $(VIEWS_LOG)
	rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)/logs
	for file in $(VIEWS_SPEF) $(VIEWS_LIBS) $(VIEWS_DIR)/dmc_pg.v $(VIEWS_DIR)/logs/timing_*.log; do \
	  ln -s $(abspath $(VIEWS_DIR))/$${file#$(VIEWS_DIR)/} $(VIEWS_BAD)/$${file#$(VIEWS_DIR)/}; \
	done
	awk '!moved && $$1 == "RECT" { $$2 += 1; $$4 += 1; moved = 1 } { print }' $(VIEWS_DIR)/dmc.lef > $(VIEWS_BAD)/dmc.lef
	sed '0,/^ [A-Za-z_][A-Za-z0-9_]* [^ ]* *(/{//d}' $(VIEWS_DIR)/dmc.v > $(VIEWS_BAD)/dmc.v
	if DMC_VIEWS=$(VIEWS_BAD) $(VIEWS_COMPARE) > $(VIEWS_DIR)/logs/compare_negative.log 2>&1; then \
	  echo "the comparison passed a moved pin and a missing instance"; exit 1; \
	fi
	grep -E '^FAIL +(lef_pin_shapes|netlist_cells) ' $(VIEWS_DIR)/logs/compare_negative.log
	test $$(grep -c '^FAIL' $(VIEWS_DIR)/logs/compare_negative.log) -eq 2
	grep -E '^(pass|FAIL) |physical-only' $(VIEWS_DIR)/logs/compare.log > $@

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# The last stage of the layout (flow/eco.tcl) on the vt variant, timed from
# that layout's own extraction at SS, TT and FF: every net with a pin within
# 10% of the slew limits is changed (logic nets split by buffers at their
# loads, a wire-limited clock net's register sinks given a buffer at their
# centre). Only the changed cells move, and only their nets are routed
# again while every other wire is held. ORFS then reports and streams the
# result as the variant eco, which `make signoff` signs off. With nothing
# to change the layout passes through. At 4 threads the stage took 12 GB
# on eco-1 and 22 GB on eco-2.
ECO_LAYOUT  = $(VT_RESULTS)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dmc/eco
ECO_CORES  ?= 4
# The threshold-voltage swap below starts from the base variant
ECO_SOURCE  = $(FLOW_WORK)/results/asap7/dmc/base

.PHONY: eco

eco: FLOW_VARIANT = eco
eco: | $(ECO_LAYOUT)/6_final.odb
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/dmc/eco $(FLOW_WORK)/objects/asap7/dmc/eco $(FLOW_WORK)/reports/asap7/dmc/eco
	$(FLOW_MAKE) NUM_CORES=$(ECO_CORES) DMC_LAYOUT=$(ECO_LAYOUT)/6_final.odb DMC_SPEF=$(ECO_LAYOUT)/6_final.spef \
	  RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) NUM_CORES=$(ECO_CORES) do-6_report do-gds

$(ECO_RESULTS)/6_final.odb: | $(ECO_LAYOUT)/6_final.odb
	$(MAKE) -f flow.mk eco

# ----------------------------------------------------------------------------
# Threshold-voltage swap on the routed layout
# ----------------------------------------------------------------------------

# Cells on the paths that miss setup at the slow corner go from LVT or RVT
# to their SLVT twin (flow/eco_vt.tcl), timed from the base layout's own
# extraction. A twin has the same outline and pin shapes, so nothing moves
# and no wire changes. ORFS then reports the result and streams its GDS as
# the variant vt, which `make signoff` signs off.
.PHONY: vt

vt: FLOW_VARIANT = vt
vt: | $(ECO_SOURCE)/6_final.odb
	rm -rf $(VT_RESULTS) $(FLOW_WORK)/logs/asap7/dmc/vt $(FLOW_WORK)/objects/asap7/dmc/vt $(FLOW_WORK)/reports/asap7/dmc/vt
	$(FLOW_MAKE) DMC_LAYOUT=$(ECO_SOURCE)/6_final.odb DMC_SPEF=$(ECO_SOURCE)/6_final.spef \
	  RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt run
	test -s $(VT_RESULTS)/6_1_fill.odb
	cp $(VT_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_final.sdc
	$(FLOW_MAKE) do-6_report do-gds

$(VT_RESULTS)/6_final.odb: | $(ECO_SOURCE)/6_final.odb
	$(MAKE) -f flow.mk vt
