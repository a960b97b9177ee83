# ----------------------------------------------------------------------
# Makefile  Haast-LSU build, flow and sign-off
# ----------------------------------------------------------------------

SHELL        := /bin/bash
NUM_UNITS    ?= 6
THREADS      ?= 8
BUILD        := build
CONFIG       := signoff/haast_lsu.toml

.PHONY: all
all: place

include flow/synth.mk
include flow/pnr.mk
include model/model.mk
include tb/tb.mk
include eco/eco.mk
include grade/grade.mk

# ----------------------------------------------------------------------
# Sign-off runs while working
# ----------------------------------------------------------------------

.PHONY: bench early early-synth compliance test-compliance test-eco-check test test-model

# Bench, coverage, mutants and the lock, as in CI
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff/early

# Constraints on the synthesized netlist, where CI places no database
early-synth: $(NETLIST)
	signoff run $(CONFIG) --early $(NETLIST) -j $(THREADS) --out $(BUILD)/signoff/early_synth

# Approved cells and Vt mix of the placed design
COMPLIANCE := $(BUILD)/compliance
COMPLY     = python3 scripts/compliance.py --approved $(BUILD)/cells/approved.txt --jobs $(THREADS) \
             --library $(PLATFORM)/lib/NLDM --library $(PLATFORM)/lef

compliance: $(PLACED_ODB)
	@mkdir -p $(COMPLIANCE)
	$(COMPLY) --report $(COMPLIANCE)/haast_lsu_place_compliance.rpt $(PLACED_ODB:.odb=.def)

# The report must refuse a design with cells outside the list
test-compliance: $(BUILD)/cells/approved.txt
	@mkdir -p $(COMPLIANCE)
	! $(COMPLY) --report $(COMPLIANCE)/bad_cells.rpt tests/cases/compliance/bad_cells.def \
	  > $(COMPLIANCE)/bad_cells.log
	grep -q "^FAIL  instances outside the approved list" $(COMPLIANCE)/bad_cells.log
	grep -q "^FAIL  instances outside the approved list" $(COMPLIANCE)/bad_cells.rpt

# The ECO stage's pin check must pass a round of Vt swaps and refuse the
# same round with one pin of u_nor moved to another net.
ECO_CASE  := tests/cases/eco_check
ECO_CHECK := $(BUILD)/eco_check

test-eco-check: $(DONT_USE)
	@mkdir -p $(ECO_CHECK)
	@ECO_EDITS=swaps $(FLOW_ENV) $(OPENROAD) $(ECO_CASE)/edits.tcl > $(ECO_CHECK)/swaps.log 2>&1 \
	  || { cat $(ECO_CHECK)/swaps.log; echo "the pin check refused Vt swaps alone"; exit 1; }
	@grep "^ECO: " $(ECO_CHECK)/swaps.log
	@if ECO_EDITS=moved $(FLOW_ENV) $(OPENROAD) $(ECO_CASE)/edits.tcl > $(ECO_CHECK)/moved.log 2>&1; then \
	  cat $(ECO_CHECK)/moved.log; echo "the pin check passed a moved pin"; exit 1; fi
	@grep "ECO: " $(ECO_CHECK)/moved.log
	@grep -q "ECO: the pins of 1 cells changed nets: u_nor$$" $(ECO_CHECK)/moved.log

# Reference model tests
test-model:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

.PHONY: views test-views

VIEWS_DIR    ?= $(BUILD)/views
VIEW_WORK    := $(VIEWS_DIR)/work
VIEW_CORNERS := ss ff
VIEW_MODES   := func shift
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/haast_lsu,.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
                  $(VIEW_MODES:%=_%.sdc))
VIEW_ENV     := THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) DONT_USE=$(DONT_USE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
                GRADE_SETTINGS=$(GRADE_SETTINGS)

views: $(VIEWS_DIR)/readback.txt

# A flow folder outside $(BUILD), such as a finished run's, is read as it
# stands and never rebuilt.
ifneq ($(filter $(BUILD)/%,$(FLOW_DIR)),)
VIEW_SOURCES := $(FLOW_DIR)/6_final.gds
endif

$(VIEW_WORK)/abstract.stamp: $(VIEW_SOURCES) FORCE | $(DONT_USE)
	@scripts/stamp.sh $@ $(FLOW_DIR)/6_final.odb flow/settings.tcl flow/views.tcl

$(VIEW_WORK)/corner.stamp: $(VIEW_SOURCES) FORCE | $(DONT_USE)
	@scripts/stamp.sh $@ $(FLOW_DIR)/6_final.odb $(FUNC_SDC) flow/settings.tcl flow/views.tcl

$(VIEW_WORK)/mode.stamp: FORCE
	@scripts/stamp.sh $@ $(VIEW_MODES:%=sdc/%.sdc) flow/settings.tcl flow/views.tcl

$(VIEW_WORK)/gds.stamp: $(VIEW_SOURCES) FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/6_final.gds

$(VIEW_WORK)/readback.stamp: $(VIEW_SOURCES) FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/2_floorplan.odb scripts/check_views.tcl scripts/check_views_sta.tcl \
	  scripts/check_views_gds.py flow/settings.tcl

# $(call view,command,log)
define view
	@echo "  $(notdir $(2))"
	@$(VIEW_ENV) VIEWS_DIR=$(VIEWS_DIR) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

$(VIEWS_DIR)/haast_lsu.lef $(VIEWS_DIR)/haast_lsu.v &: $(VIEW_WORK)/abstract.stamp
	$(call view,VIEW_STEP=abstract $(OPENROAD) flow/views.tcl,$(VIEW_WORK)/abstract.log)

$(VIEWS_DIR)/haast_lsu_%.lib $(VIEWS_DIR)/haast_lsu_%.spef: $(VIEW_WORK)/corner.stamp
	$(call view,VIEW_STEP=corner VIEW_CORNER=$* FUNC_SDC=$(FUNC_SDC) $(OPENROAD) flow/views.tcl,$(VIEW_WORK)/corner_$*.log)

$(VIEWS_DIR)/haast_lsu_%.sdc: $(VIEW_WORK)/mode.stamp $(VIEW_CORNERS:%=$(VIEWS_DIR)/haast_lsu_%.spef)
	$(call view,VIEW_STEP=mode VIEW_MODE=$* MODE_SDC=sdc/$*.sdc $(OPENROAD) flow/views.tcl,$(VIEW_WORK)/mode_$*.log)

$(VIEWS_DIR)/haast_lsu.gds: $(VIEW_WORK)/gds.stamp
	cp $(FLOW_DIR)/6_final.gds $@

# Each view is read by the tool that consumes it: the layout by KLayout,
# the abstract against the floorplan's pins and the models in a parent by
# OpenROAD, and the netlist with its parasitics and each mode's
# constraints by sta. Every reading runs, and the report is kept only
# when none of them failed.
# $(call read_back,views folder)
define read_back
	@mkdir -p $(1)/work
	@rm -f $(1)/work/*.rpt $(1)/readback.txt
	@status=0; \
	echo "  check_gds.log"; \
	$(PYTHON_EXE) scripts/check_views_gds.py $(1)/haast_lsu.gds $(1)/haast_lsu.lef \
	  --report $(1)/work/check_gds.rpt > $(1)/work/check_gds.log 2>&1 || status=1; \
	for step in abstract models; do \
	  echo "  check_$$step.log"; \
	  $(VIEW_ENV) VIEWS_DIR=$(1) FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb CHECK_STEP=$$step \
	    CHECK_REPORT=$(1)/work/check_$$step.rpt $(OPENROAD) scripts/check_views.tcl \
	    > $(1)/work/check_$$step.log 2>&1 || status=1; \
	done; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "  check_$${mode}_$$corner.log"; \
	  $(VIEW_ENV) VIEWS_DIR=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(1)/work/check_$${mode}_$$corner.rpt \
	    sta -no_splash -threads $(THREADS) -exit scripts/check_views_sta.tcl \
	    > $(1)/work/check_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	for name in gds abstract models $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%)); do \
	  cat $(1)/work/check_$$name.rpt || status=1; \
	done > $(1)/work/readback.txt; \
	cat $(1)/work/readback.txt; \
	if [ $$status -ne 0 ]; then echo "views: read-back failed, logs in $(1)/work"; exit 1; fi; \
	cp $(1)/work/readback.txt $(1)/readback.txt
endef

$(VIEWS_DIR)/readback.txt: $(VIEW_FILES) $(VIEW_WORK)/readback.stamp
	$(call read_back,$(VIEWS_DIR))

# Damaged copies of the views must fail the read-back on every item that
# expected.txt names. This needs a final database, so it runs with the
# sign-off steps and not in CI.
VIEW_CASE := tests/cases/views
BAD_VIEWS := $(VIEW_WORK)/bad

test-views: $(VIEWS_DIR)/readback.txt
	@rm -rf $(BAD_VIEWS)
	@python3 $(VIEW_CASE)/damage.py $(VIEWS_DIR) $(BAD_VIEWS)
	@if $(MAKE) --no-print-directory read-back-bad > $(VIEW_WORK)/bad_readback.log 2>&1; then \
	  cat $(VIEW_WORK)/bad_readback.log; echo "the read-back passed the damaged views"; exit 1; fi
	@cat $(BAD_VIEWS)/work/readback.txt
	@missing=0; while read -r name; do \
	  grep -q "^FAIL  $$name " $(BAD_VIEWS)/work/readback.txt || { echo "not caught: $$name"; missing=1; }; \
	done < $(VIEW_CASE)/expected.txt; exit $$missing

.PHONY: read-back-bad
read-back-bad:
	$(call read_back,$(BAD_VIEWS))

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------

# Rebuilds release 1.0 to GDS on the caller's thread count (twelve for the
# release runs), and then runs the ECO of release 1.1 on its routed
# database, the 900 MHz grade from its RTL and the checks of release 1.0
# side by side. Each release gets every check of the sign-off command and
# the project's own checks. Each step runs even when an earlier one fails,
# and the target fails if any of them did. The ECO's and the grade's
# routing are pinned to thread counts of their own, so that the three
# groups share the machine's 15 cores, and the grade's synthesis runs
# beside release 1.0's flow.
SIGNOFF_STEPS := "gds" \
                 "THREADS=3 grade-synth" \
                 -- \
                 "THREADS=4 views test-views signoff-run scan-sim-final reset-sim compliance-final \
                  check-floorplan-final" \
                 "THREADS=4 eco-gds eco-views eco-test-views eco-signoff-run eco-scan-sim eco-reset-sim \
                  eco-compliance eco-check-floorplan eco-views-compare" \
                 "THREADS=4 grade-gds grade-views grade-test-views grade-signoff-run grade-scan-sim \
                  grade-reset-sim grade-compliance grade-check-floorplan"

.PHONY: signoff signoff-run scan-sim-final compliance-final check-floorplan-final

# RECORD=1 makes each whole sign-off run write its figures to
# runs/signoff.csv, so that a release run records the figures of the
# database that it signs off.
# The sign-offs of the releases can run side by side, so each one that
# records holds a lock on the file while it runs.
RECORD_FLAG := $(if $(filter 1,$(RECORD)),--record)
RECORD_LOCK := $(if $(filter 1,$(RECORD)),flock $(BUILD)/record.lock)

signoff:
	STEP_LOG_DIR=$(BUILD)/test scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-run: $(FLOW_DIR)/6_final.gds
	$(RECORD_LOCK) signoff run $(CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) $(RECORD_FLAG) --out $(BUILD)/signoff/haast_lsu

scan-sim-final: $(FLOW_DIR)/6_final.odb
	$(MAKE) scan-sim SCAN_ODB=$(FLOW_DIR)/6_final.odb SCAN_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt

compliance-final: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(COMPLIANCE)
	$(COMPLY) --report $(COMPLIANCE)/haast_lsu_compliance.rpt $(FLOW_DIR)/6_final.def

check-floorplan-final: $(FLOW_DIR)/6_final.odb
	$(ODB_PY) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $< \
	  --chains $(FLOW_DIR)/scan_chains_cts.txt --settings flow/settings.tcl

# ----------------------------------------------------------------------
# Test command (CI)
# ----------------------------------------------------------------------

# Each quoted group runs its steps in order, and the groups up to a "--"
# run side by side. The cell list comes first because both groups of the
# next stage read it. Releases 1.0 and 1.1 are frozen, and make signoff
# rebuilds them, so CI places only the 900 MHz grade, whose implementation
# is the one that changes. Placing release 1.0 beside it would double the
# longest group (run P12: 1,127 s for release 1.0's global placement).
# The function steps of every release run beside the placement, with the
# early sign-off of release 1.0 on its synthesized netlist, and the checks
# of the placed design follow on a legal copy of the grade's global
# placement. The thread counts are pinned so that no stage asks for more
# than the machine's 15 cores.
GRADE_CI := FLOW_DIR=$(GRADE_FLOW) NETLIST=$(GRADE_NETLIST) CLK_PERIOD_PS=$(GRADE_PERIOD) \
            GRADE_SETTINGS=grade/settings.tcl GRADE_CTS_SCRIPTS=grade/clock_balance.tcl \
            PLACED_ODB=$(GRADE_FLOW)/4_3_legal.odb \
            SCAN_ODB=$(GRADE_FLOW)/4_3_legal.odb

TEST_STEPS := "THREADS=8 cells" \
              -- \
              "THREADS=8 grade-place-global" \
              "THREADS=7 test-cells test-compliance test-eco-check test-model reset-sim test-reset-sim bench \
               eco-bench grade-bench grade-bench-units8 test-eco-markers test-eco-stops early-synth" \
              -- \
              "THREADS=2 $(GRADE_CI) compliance check-floorplan" \
              "THREADS=1 $(GRADE_CI) test-floorplan-check" \
              "THREADS=3 $(GRADE_CI) scan-sim" \
              "THREADS=3 $(GRADE_CI) test-scan-sim" \
              "THREADS=6 grade-early"

test:
	STEP_LOG_DIR=$(BUILD)/test scripts/run_steps.sh $(TEST_STEPS)
