# ----------------------------------------------------------------------
# tb.mk  Scan shift and four-state reset simulations
# ----------------------------------------------------------------------

DFT_SIM       := $(BUILD)/dft_sim
SCAN_ODB      ?= $(FLOW_DIR)/4_place.odb
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
SCAN_CASE     := tests/cases/scan_shift
SCAN_BAD      := $(DFT_SIM)/scan_bad
RESET_CASE    := tests/cases/reset_state
RESET_BAD     := $(DFT_SIM)/reset_bad
RESET_TIMEOUT := 600

.PHONY: scan-sim test-scan-sim reset-sim test-reset-sim

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

scan-sim: $(SCAN_ODB)
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) \
	  --out $(DFT_SIM)/scan --threads $(THREADS)

# The damaged netlist must fail chains 3 and 5 and pass the other seven.
test-scan-sim: $(SCAN_ODB)
	@mkdir -p $(SCAN_BAD)
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_BAD) --netlist-only
	$(PYTHON) $(SCAN_CASE)/damage.py $(SCAN_BAD)/haast_lsu.v $(SCAN_BAD)/damaged.v $(SCAN_CHAINS)
	@if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_BAD)/damaged.v --chains $(SCAN_CHAINS) \
	    --out $(SCAN_BAD)/run --threads $(THREADS) > $(SCAN_BAD)/run.log 2>&1; then \
	  cat $(SCAN_BAD)/run.log; echo "the scan simulation passed the damaged netlist"; exit 1; fi
	@cat $(SCAN_BAD)/run.log
	@grep -Eq "^FAIL +3 .*netlist length differs" $(SCAN_BAD)/run.log
	@grep -Eq "^FAIL +5 .*order differs" $(SCAN_BAD)/run.log
	@test "$$(grep -Ec '^PASS +[0-9]' $(SCAN_BAD)/run.log)" = 7
	@grep -q "^RESULT FAIL" $(SCAN_BAD)/run.log

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

RESET_SOURCES := tb/reset_state_tb.sv tb/clock_gate_cell.sv $(wildcard rtl/models/*.sv)

# $(call reset_sim,folder,rtl files)
define reset_sim
	@mkdir -p $(1)
	iverilog -g2012 -o $(1)/reset_state.vvp -s reset_state_tb $(RESET_SOURCES) $(2) > $(1)/compile.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(1)/compile.log; exit 1; }
	timeout $(RESET_TIMEOUT) vvp -n $(1)/reset_state.vvp > $(1)/reset_state.log 2>&1 \
	  || { cat $(1)/reset_state.log; exit 1; }
endef

reset-sim:
	$(call reset_sim,$(DFT_SIM)/reset,$(RTL_FILES))
	@cat $(DFT_SIM)/reset/reset_state.log
	@grep -q "^RESULT PASS" $(DFT_SIM)/reset/reset_state.log

# A copy of the RTL without the reset of iss_unit must fail on iss_unit
# alone.
test-reset-sim:
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	cp -r rtl $(RESET_BAD)/
	patch -s -p1 -d $(RESET_BAD) < $(RESET_CASE)/iss_unit_reset_removed.patch
	$(call reset_sim,$(RESET_BAD),$(addprefix $(RESET_BAD)/,$(RTL_FILES)))
	@cat $(RESET_BAD)/reset_state.log
	@grep -q "^RESULT FAIL" $(RESET_BAD)/reset_state.log
	@grep -Eq "^FAIL  iss_unit " $(RESET_BAD)/reset_state.log
	@test "$$(grep -c '^FAIL  ' $(RESET_BAD)/reset_state.log)" = 1
