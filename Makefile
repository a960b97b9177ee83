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

# ----------------------------------------------------------------------
# Sign-off runs while working
# ----------------------------------------------------------------------

.PHONY: bench early compliance test-compliance test test-model

# Bench, coverage, mutants and the lock, as in CI
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_DIR)/4_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/4_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Approved cells and Vt mix of the placed design
compliance: $(FLOW_DIR)/4_place.odb
	python3 scripts/compliance.py --approved $(BUILD)/cells/approved.txt $(FLOW_DIR)/4_place.def

# The report must refuse a design with cells outside the list
test-compliance: $(BUILD)/cells/approved.txt
	! python3 scripts/compliance.py --approved $(BUILD)/cells/approved.txt \
	  tests/cases/compliance/bad_cells.def > $(BUILD)/cells/bad_compliance.log
	grep -q "FAIL  instances outside the approved list" $(BUILD)/cells/bad_compliance.log

# Reference model tests
test-model:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

.PHONY: views
VIEWS_DIR := $(BUILD)/views

views: $(VIEWS_DIR)/haast_lsu_ss.lib $(VIEWS_DIR)/haast_lsu_ff.lib $(FLOW_DIR)/6_final.gds
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/haast_lsu.gds

$(VIEWS_DIR)/haast_lsu_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* FUNC_SDC=$(FUNC_SDC) \
	  DONT_USE=$(DONT_USE) openroad -no_splash -exit flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/views_$*.log; exit 1; }

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------

# Rebuilds the block to GDS, runs every check of the sign-off command and
# then the project's own checks on the routed block. Each step runs even
# when an earlier one fails, and the target fails if any of them did.
SIGNOFF_STEPS := gds views signoff-run scan-sim-final reset-sim compliance-final check-floorplan-final

.PHONY: signoff signoff-run scan-sim-final compliance-final check-floorplan-final

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-run: $(FLOW_DIR)/6_final.gds
	signoff run $(CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) --out $(BUILD)/signoff/haast_lsu

scan-sim-final: $(FLOW_DIR)/6_final.odb
	$(MAKE) scan-sim SCAN_ODB=$(FLOW_DIR)/6_final.odb SCAN_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt

compliance-final: $(FLOW_DIR)/6_final.odb
	python3 scripts/compliance.py --approved $(BUILD)/cells/approved.txt $(FLOW_DIR)/6_final.def

check-floorplan-final: $(FLOW_DIR)/6_final.odb
	$(ODB_PY) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $< \
	  --chains $(FLOW_DIR)/scan_chains_cts.txt --settings flow/settings.tcl

# ----------------------------------------------------------------------
# Test command (CI)
# ----------------------------------------------------------------------

TEST_STEPS := test-cells test-compliance test-model bench reset-sim test-reset-sim place compliance check-floorplan \
              test-floorplan-check scan-sim test-scan-sim early

test:
	scripts/run_steps.sh $(TEST_STEPS)
