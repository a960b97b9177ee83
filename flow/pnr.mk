# ----------------------------------------------------------------------
# pnr.mk  Floorplan, power grid and placement stages
# ----------------------------------------------------------------------

FLOW_DIR  ?= $(BUILD)/flow
NETLIST   ?= $(BUILD)/synth/haast_lsu.v
FUNC_SDC  ?= sdc/func.sdc
DONT_USE  ?= $(BUILD)/cells/dont_use.txt
# ECO edits (flow/eco.tcl): 0 none, 1 Vt swaps, 2 sizing and hold buffers
ECO_REPAIR ?= 1

# A speed grade gives its clock period and a settings file of its own,
# which flow/settings.tcl reads last. Every stage is stamped with both.
GRADE_SETTINGS    ?=
GRADE_STAMP       := $(GRADE_SETTINGS) -- CLK_PERIOD_PS=$(CLK_PERIOD_PS)

# Scripts that the grade's settings source in one stage alone, and
# those that the ECO stage's swap step sources
GRADE_CTS_SCRIPTS ?=
GRADE_ECO_SCRIPTS ?=

# A speed grade may also mend the clock leaves of the routed database in
# a stage of its own (GRADE_LEAF_SCRIPT), from whose database the ECO
# stage then starts.
GRADE_LEAF_SCRIPT ?=
ECO_INPUT         := $(if $(GRADE_LEAF_SCRIPT),6_2_leaves,6_2_routed)

OPENROAD  := openroad -no_splash -exit
ODB_PY    := openroad -python -no_splash -exit
FLOW_ENV  := THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) \
             FUNC_SDC=$(FUNC_SDC) DONT_USE=$(DONT_USE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
             GRADE_SETTINGS=$(GRADE_SETTINGS) GRADE_ECO_SCRIPTS="$(GRADE_ECO_SCRIPTS)"

.PHONY: floorplan pdn place place-global cts global-route detail-route route gds check-floorplan test-floorplan-check FORCE

floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
place:        $(FLOW_DIR)/4_place.odb
place-global: $(FLOW_DIR)/4_3_legal.odb
cts:          $(FLOW_DIR)/5_cts.odb
global-route: $(FLOW_DIR)/6_1_global.odb
detail-route: $(FLOW_DIR)/6_2_routed.odb
route:        $(FLOW_DIR)/6_final.odb
gds:          $(FLOW_DIR)/6_final.gds

# ----------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on a new
# date alone: each stamp is rewritten only when its hashes differ.
FORCE:

$(BUILD)/cells/dont_use.txt: $(BUILD)/cells/approved.txt

$(FLOW_DIR)/floorplan.stamp: $(NETLIST) FORCE | $(DONT_USE)
	@scripts/stamp.sh $@ $< flow/settings.tcl flow/floorplan.tcl flow/macros.py flow/pins.py $(GRADE_STAMP)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/settings.tcl flow/pdn.tcl $(GRADE_STAMP)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/3_pdn.odb $(DONT_USE) FORCE
	@scripts/stamp.sh $@ $< $(FUNC_SDC) $(DONT_USE) flow/settings.tcl flow/scan.py flow/place.tcl \
	  flow/picture.py $(GRADE_STAMP)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_place.odb $(DONT_USE) FORCE
	@scripts/stamp.sh $@ $< $(FUNC_SDC) $(DONT_USE) flow/settings.tcl flow/cts.tcl flow/scan.py $(GRADE_CTS_SCRIPTS) \
	  $(GRADE_STAMP)

$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/5_cts.odb FORCE
	@scripts/stamp.sh $@ $< $(FUNC_SDC) flow/settings.tcl flow/route.tcl $(GRADE_STAMP)

$(FLOW_DIR)/detail_route.stamp: $(FLOW_DIR)/6_1_global.odb FORCE
	@scripts/stamp.sh $@ $< flow/settings.tcl flow/route.tcl $(GRADE_STAMP)

$(FLOW_DIR)/leaves.stamp: $(FLOW_DIR)/6_2_routed.odb FORCE
	@scripts/stamp.sh $@ $< $(FUNC_SDC) flow/settings.tcl flow/extract.tcl flow/reroute.tcl $(GRADE_LEAF_SCRIPT) \
	  $(GRADE_STAMP)

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/$(ECO_INPUT).odb FORCE
	@scripts/stamp.sh $@ $< $(FUNC_SDC) flow/settings.tcl flow/extract.tcl flow/eco.tcl flow/reroute.tcl flow/picture.py \
	  $(GRADE_ECO_SCRIPTS) $(GRADE_SETTINGS) -- ECO_REPAIR=$(ECO_REPAIR) CLK_PERIOD_PS=$(CLK_PERIOD_PS)

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/6_final.def flow/settings.tcl $(GRADE_STAMP)

# Run a tool with its log in the flow folder, and show the log's end when
# it fails.
define run
	@echo "  $(notdir $(2))"
	@$(FLOW_ENV) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run,FLOORPLAN_STEP=size $(OPENROAD) flow/floorplan.tcl,$(FLOW_DIR)/2_1_size.log)
	$(call run,$(ODB_PY) flow/macros.py $(FLOW_DIR)/2_1_size.odb $(FLOW_DIR)/2_2_macros.odb,$(FLOW_DIR)/2_2_macros.log)
	$(call run,$(ODB_PY) flow/pins.py $(FLOW_DIR)/2_2_macros.odb $(FLOW_DIR)/2_3_pins.odb,$(FLOW_DIR)/2_3_pins.log)
	$(call run,FLOORPLAN_STEP=taps $(OPENROAD) flow/floorplan.tcl,$(FLOW_DIR)/2_4_taps.log)

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run,$(OPENROAD) flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(FLOW_DIR)/4_3_stitched.odb: $(FLOW_DIR)/place.stamp
	$(call run,$(ODB_PY) flow/scan.py swap $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/4_1_scan.odb,$(FLOW_DIR)/4_1_scan.log)
	$(call run,PLACE_STEP=global $(OPENROAD) flow/place.tcl,$(FLOW_DIR)/4_2_global.log)
	$(call run,$(ODB_PY) flow/scan.py stitch $(FLOW_DIR)/4_2_global.odb $(FLOW_DIR)/4_3_stitched.odb \
	  $(FLOW_DIR)/scan_chains.txt,$(FLOW_DIR)/4_3_stitch.log)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_3_stitched.odb
	$(call run,PLACE_STEP=repair $(OPENROAD) flow/place.tcl,$(FLOW_DIR)/4_4_repair.log)

# CI stops at global placement and checks a legal copy of it
$(FLOW_DIR)/4_3_legal.odb: $(FLOW_DIR)/4_3_stitched.odb flow/legalize.tcl
	$(call run,$(OPENROAD) flow/legalize.tcl,$(FLOW_DIR)/4_3_legalize.log)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The chains are ordered again once the leaves are known, so that each
# chain steps between as few clock leaves as it can.
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run,CTS_STEP=tree $(OPENROAD) flow/cts.tcl,$(FLOW_DIR)/5_1_tree.log)
	$(call run,$(ODB_PY) flow/scan.py restitch $(FLOW_DIR)/5_1_tree.odb $(FLOW_DIR)/5_2_restitched.odb \
	  $(FLOW_DIR)/scan_chains_cts.txt,$(FLOW_DIR)/5_2_restitch.log)
	$(call run,CTS_STEP=repair $(OPENROAD) flow/cts.tcl,$(FLOW_DIR)/5_3_repair.log)
	$(call run,CTS_STEP=mirror $(OPENROAD) flow/cts.tcl,$(FLOW_DIR)/5_4_mirror.log)

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

$(FLOW_DIR)/6_1_global.odb: $(FLOW_DIR)/global_route.stamp
	$(call run,ROUTE_STEP=global $(OPENROAD) flow/route.tcl,$(FLOW_DIR)/6_1_global.log)

$(FLOW_DIR)/6_2_routed.odb: $(FLOW_DIR)/detail_route.stamp
	$(call run,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl,$(FLOW_DIR)/6_2_detail.log)
	@scripts/route_iterations.sh $(FLOW_DIR)/6_2_detail.log > $(FLOW_DIR)/reports/route_iterations.txt
	@cat $(FLOW_DIR)/reports/route_iterations.txt

# The grade's clock leaves, on the extracted routed database
$(FLOW_DIR)/6_2_leaves.odb: $(FLOW_DIR)/leaves.stamp
	$(call run,ECO_INPUT=6_2_routed $(OPENROAD) flow/extract.tcl,$(FLOW_DIR)/6_2_leaves_extract.log)
	$(call run,$(OPENROAD) $(GRADE_LEAF_SCRIPT),$(FLOW_DIR)/6_2_leaves.log)

# Last setup and hold misses are repaired on the routed database, and the
# fill goes in after that.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/eco.stamp
	$(call run,ECO_INPUT=$(ECO_INPUT) $(OPENROAD) flow/extract.tcl,$(FLOW_DIR)/6_3_extract.log)
	$(call run,ECO_INPUT=$(ECO_INPUT) ECO_STEP=swaps ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/eco.tcl,$(FLOW_DIR)/6_3_eco_swaps.log)
	$(call run,ECO_INPUT=$(ECO_INPUT) ECO_STEP=final ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD) flow/eco.tcl,$(FLOW_DIR)/6_3_eco.log)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The layer map and the stream script are the installed flow's. The
# technology file lists LEFs relative to the DEF's folder, so it is made
# there. The SRAM views carry no layout, so their cells may stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS     := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call stream_gds,flow folder)
define stream_gds
	$(call run,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(1),$(1)/6_3_tech.log)
	$(call run,GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=haast_lsu -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(1)/6_4_gds.log)
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.stamp
	$(call stream_gds,$(FLOW_DIR))

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

# The checks of the placed design read PLACED_ODB, which CI sets to the
# legal copy of the global placement.
PLACED_ODB ?= $(FLOW_DIR)/4_place.odb

check-floorplan: $(PLACED_ODB)
	$(ODB_PY) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_floorplan.odb --placed $< \
	  --chains $(FLOW_DIR)/scan_chains.txt --settings flow/settings.tcl

# Damaged copies of the databases, with the bad settings beside them, must
# fail on every item that expected.txt names.
BAD_CASE := tests/cases/floorplan_check

test-floorplan-check: $(PLACED_ODB)
	@$(ODB_PY) $(BAD_CASE)/damage.py $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/bad_floorplan.odb \
	  $< $(FLOW_DIR)/bad_place.odb > $(FLOW_DIR)/bad_damage.log 2>&1 || { cat $(FLOW_DIR)/bad_damage.log; exit 1; }
	@if $(ODB_PY) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/bad_floorplan.odb \
	    --placed $(FLOW_DIR)/bad_place.odb --chains $(FLOW_DIR)/scan_chains.txt \
	    --settings $(BAD_CASE)/settings.tcl > $(FLOW_DIR)/bad_check.log 2>&1; then \
	  cat $(FLOW_DIR)/bad_check.log; echo "the check passed the damaged databases"; exit 1; fi
	@cat $(FLOW_DIR)/bad_check.log
	@missing=0; while read -r name; do \
	  grep -q "^FAIL  $$name " $(FLOW_DIR)/bad_check.log || { echo "not caught: $$name"; missing=1; }; \
	done < $(BAD_CASE)/expected.txt; exit $$missing
