# ----------------------------------------------------------------------
# grade.mk  900 MHz speed grade of release 1.1
# ----------------------------------------------------------------------

GRADE_DIR      := $(BUILD)/grade900
GRADE_SOURCE   := $(GRADE_DIR)/source
GRADE_FLOW     := $(GRADE_DIR)/flow
GRADE_NETLIST  := $(GRADE_DIR)/synth/haast_lsu.v
GRADE_CONFIG   := signoff/haast_lsu_900.toml
GRADE_PERIOD   := 1111
GRADE_PATCHES  := eco/rtl.patch eco/tb.patch eco/drain_rtl.patch eco/drain_tb.patch eco/rate_rtl.patch \
                  eco/rate_tb.patch
GRADE_RTL      := $(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))

# The router's result depends on its thread count, so the grade's flow
# runs on a count of its own, whatever the caller's.
GRADE_THREADS  ?= 8

# The grade runs the stages of flow/pnr.mk in its own folder, with its
# period and settings file.
GRADE_MAKE     := $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW) NETLIST=$(GRADE_NETLIST) \
                  CLK_PERIOD_PS=$(GRADE_PERIOD) GRADE_SETTINGS=grade/settings.tcl \
                  GRADE_CTS_SCRIPTS=grade/clock_balance.tcl GRADE_ECO_SCRIPTS=grade/eco_skew.tcl \
                  GRADE_LEAF_SCRIPT=grade/clock_leaves.tcl
GRADE_VIEWS    := VIEWS_DIR=$(GRADE_DIR)/views VIEW_SOURCES=

.PHONY: grade-plan grade-source grade-synth grade-place-global grade-gds grade-bench grade-early grade-views \
        grade-test-views grade-signoff-run grade-scan-sim grade-reset-sim grade-compliance \
        grade-check-floorplan

grade-source: $(GRADE_SOURCE)/patched.txt
grade-synth:  $(GRADE_NETLIST)

# ----------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------

# The grade is built from release 1.1's RTL and testbench, the locked
# rtl/ and tb/ with the ECO's patches, in a copy of its own.
$(GRADE_DIR)/source.stamp: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.mk)) $(GRADE_PATCHES)

$(GRADE_SOURCE)/patched.txt: $(GRADE_DIR)/source.stamp
	@rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	@cp -r rtl tb $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "  $$patch"; \
	  patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	@mv $@.new $@

# ----------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------

$(GRADE_DIR)/synth/inputs.stamp: $(GRADE_SOURCE)/patched.txt $(CELLS)/approved.txt FORCE
	@$(STAMP) $@ flow/synth.tcl $(GRADE_RTL) $(CELLS)/approved.txt $(CELLS)/dont_use.txt $(SYNTH_LIBS) \
	  -- NUM_UNITS=$(NUM_UNITS) CLK_PERIOD_PS=$(GRADE_PERIOD) "$(YOSYS_TOOL)"

$(GRADE_NETLIST): RTL_FILES := $(GRADE_RTL)
$(GRADE_NETLIST): CLK_PERIOD_PS := $(GRADE_PERIOD)
$(GRADE_NETLIST): $(GRADE_DIR)/synth/inputs.stamp
	$(call synthesize,$(NUM_UNITS),$(THREADS))

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

grade-place-global: $(GRADE_NETLIST) $(DONT_USE)
	$(GRADE_MAKE) THREADS=$(GRADE_THREADS) place-global

grade-gds: $(GRADE_NETLIST) $(DONT_USE)
	$(GRADE_MAKE) THREADS=$(GRADE_THREADS) gds

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# Release 1.1's final database timed by path group at the grade's period
# (specification, section 19.2)
grade-plan: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(GRADE_DIR)/plan
	PLAN_DIR=$(GRADE_DIR)/plan PLAN_ODB=$< $(FLOW_ENV) CLK_PERIOD_PS=$(GRADE_PERIOD) \
	  $(OPENROAD) scripts/time_at_period.tcl > $(GRADE_DIR)/plan.log 2>&1 || { tail -n 20 $(GRADE_DIR)/plan.log; exit 1; }
	@cat $(GRADE_DIR)/plan/groups.txt

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Bench, coverage, mutants and the lock on the grade's copy, as in CI
grade-bench: $(GRADE_SOURCE)/patched.txt
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/grade_function

# Constraints and taps on a legal copy of the global placement, as in CI
grade-early: $(GRADE_NETLIST)
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/4_3_legal.odb -j $(THREADS) \
	  --out $(BUILD)/signoff/grade_early

grade-views: $(GRADE_FLOW)/6_final.odb
	$(GRADE_MAKE) THREADS=$(THREADS) views $(GRADE_VIEWS)

grade-test-views: $(GRADE_FLOW)/6_final.odb
	$(GRADE_MAKE) THREADS=$(THREADS) test-views $(GRADE_VIEWS)

grade-signoff-run: $(GRADE_NETLIST) $(GRADE_SOURCE)/patched.txt
	$(RECORD_LOCK) signoff run $(GRADE_CONFIG) -D flow=$(GRADE_FLOW) $(RECORD_FLAG) -j $(THREADS) \
	  --out $(BUILD)/signoff/haast_lsu_900

grade-scan-sim: $(GRADE_FLOW)/6_final.odb
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$< SCAN_CHAINS=$(GRADE_FLOW)/scan_chains_cts.txt \
	  DFT_SIM=$(GRADE_DIR)/dft_sim

grade-reset-sim: RESET_SOURCES := $(GRADE_SOURCE)/tb/reset_state_tb.sv $(GRADE_SOURCE)/tb/clock_gate_cell.sv \
                                  $(addprefix $(GRADE_SOURCE)/,$(wildcard rtl/models/*.sv))
grade-reset-sim: $(GRADE_SOURCE)/patched.txt
	$(call reset_sim,$(GRADE_DIR)/dft_sim/reset,$(GRADE_RTL))
	@cat $(GRADE_DIR)/dft_sim/reset/reset_state.log
	@grep -q "^RESULT PASS" $(GRADE_DIR)/dft_sim/reset/reset_state.log

grade-compliance: $(GRADE_FLOW)/6_final.odb
	@mkdir -p $(GRADE_DIR)/compliance
	$(COMPLY) --report $(GRADE_DIR)/compliance/haast_lsu_900_compliance.rpt $(GRADE_FLOW)/6_final.def

grade-check-floorplan: $(GRADE_FLOW)/6_final.odb
	$(ODB_PY) scripts/check_floorplan.py --floorplan $(GRADE_FLOW)/2_floorplan.odb --placed $< \
	  --chains $(GRADE_FLOW)/scan_chains_cts.txt --settings flow/settings.tcl

# The bench may not override parameters, so the drain and store rate tests
# run with eight units in a copy of the grade's source whose defaults are
# edited. The bench's own build also gives --x-assign unique, without which
# Verilator emits C++ that does not compile.
GRADE_UNITS8 := $(GRADE_DIR)/units8

.PHONY: grade-bench-units8
grade-bench-units8: $(GRADE_SOURCE)/patched.txt
	@rm -rf $(GRADE_UNITS8) && mkdir -p $(GRADE_UNITS8) && cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_UNITS8)/
	sed -i 's/^\(  parameter int NUM_UNITS = \)6$$/\18/' $(GRADE_UNITS8)/rtl/haast_lsu.sv
	sed -i 's/^\(  localparam int  *NUM_UNITS = \)6;$$/\18;/' $(GRADE_UNITS8)/tb/haast_lsu_tb.sv
	@grep -q '^  parameter int NUM_UNITS = 8$$' $(GRADE_UNITS8)/rtl/haast_lsu.sv && \
	  grep -Eq '^  localparam int +NUM_UNITS = 8;$$' $(GRADE_UNITS8)/tb/haast_lsu_tb.sv || \
	  { echo "NUM_UNITS not set to 8 in the copy"; exit 1; }
	verilator --binary --timing -j $(THREADS) --top-module haast_lsu_tb --timescale 1ns/1ps -Wno-fatal \
	  --x-assign unique --x-initial unique --Mdir $(GRADE_UNITS8)/obj -o bench \
	  $(addprefix $(GRADE_UNITS8)/,$(RTL_FILES)) $(GRADE_UNITS8)/rtl/models/*.sv \
	  $(addprefix $(GRADE_UNITS8)/tb/,clock_gate_cell.sv lsu_tb_pkg.sv haast_lsu_tb.sv) \
	  > $(GRADE_UNITS8)/build.log 2>&1 || { tail -n 20 $(GRADE_UNITS8)/build.log; exit 1; }
	$(GRADE_UNITS8)/obj/bench +test=drain_wait +period_ns=1.111 > $(GRADE_UNITS8)/drain_wait.log 2>&1 || true
	@grep '^BENCH' $(GRADE_UNITS8)/drain_wait.log
	$(GRADE_UNITS8)/obj/bench +test=store_rate +period_ns=1.111 > $(GRADE_UNITS8)/store_rate.log 2>&1 || true
	@grep '^BENCH' $(GRADE_UNITS8)/store_rate.log
	@status=0; for test in drain_wait store_rate; do \
	  ! grep -q 'BENCH FAIL' $(GRADE_UNITS8)/$$test.log && \
	  test "$$(grep '^BENCH' $(GRADE_UNITS8)/$$test.log | tail -n 1)" = "BENCH PASS" || \
	  { echo "$$test failed with eight units"; status=1; }; \
	done; exit $$status
