DESIGN ?= design.json
BUILD_DIR ?= build/leveret
THREADS ?= 8
export DESIGN_JSON := $(DESIGN)
export BUILD_DIR
export THREADS

OPENROAD = openroad -no_init -no_splash -exit
YOSYS = yosys -c
RUN = flow/run.sh
STAMP = python3 flow/stamp.py

RTL := $(shell python3 flow/design.py $(DESIGN) files)
TOOLS := flow/load.tcl flow/rc.tcl constraints/func.sdc constraints/common.tcl constraints/crossing.tcl
COMMON := flow/settings.tcl $(TOOLS)
# The stages up to the clock tree hash the settings only as far as their own section, whose headings follow the
# flow, so that a later stage's setting does not place the design again.
settings_upto = sed '/^\# $(1)$$/,$$d' flow/settings.tcl > $(BUILD_DIR)/$(2)_settings.tcl
LOGS := $(BUILD_DIR)/logs

.PHONY: congestion signoff power-sources xcheck scan-sim clock-report top-metal2 connectivity synth floorplan scan pdn place repair cts route fill eco gds views final check-floorplan paths signoff-early ci eco-driver-test \
  clean-flow FORCE

# Each stage depends on a stamp that holds the hashes of its inputs and changes only with their content.
# A stamp waits for the stage before it, so that it hashes that stage's new output.

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

# Synthesis reads only the settings above the floorplan's, so a layout change does not synthesize again.
$(BUILD_DIR)/1_synth.stamp: FORCE
	@mkdir -p $(BUILD_DIR)
	@sed '/^# FLOORPLAN/,$$d' flow/settings.tcl > $(BUILD_DIR)/1_synth_settings.tcl
	@$(STAMP) $@ $(DESIGN) $(RTL) flow/synth.tcl flow/abc.script $(BUILD_DIR)/1_synth_settings.tcl flow/design.py

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@$(RUN) $(LOGS)/1_synth.log $(YOSYS) flow/synth.tcl
	@python3 flow/cell_count.py $@ | tee $(BUILD_DIR)/reports/1_synth_cells.txt

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	@$(call settings_upto,POWER GRID,2_floorplan)
	@$(STAMP) $@ $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/regions.tcl $(BUILD_DIR)/2_floorplan_settings.tcl $(TOOLS)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	@$(RUN) $(LOGS)/2_floorplan.log $(OPENROAD) flow/floorplan.tcl

# SCAN REPLACEMENT
scan: $(BUILD_DIR)/3_scan.odb

$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(call settings_upto,POWER GRID,3_scan)
	@$(STAMP) $@ $(BUILD_DIR)/2_floorplan.odb flow/scan.tcl $(BUILD_DIR)/3_scan_settings.tcl $(TOOLS)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	@$(RUN) $(LOGS)/3_scan.log $(OPENROAD) flow/scan.tcl

# POWER GRID
pdn: $(BUILD_DIR)/4_pdn.odb

$(BUILD_DIR)/4_pdn.stamp: $(BUILD_DIR)/3_scan.odb FORCE
	@$(call settings_upto,PLACEMENT,4_pdn)
	@$(STAMP) $@ $(BUILD_DIR)/3_scan.odb flow/pdn.tcl $(BUILD_DIR)/4_pdn_settings.tcl $(TOOLS)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.stamp
	@$(RUN) $(LOGS)/4_pdn.log $(OPENROAD) flow/pdn.tcl

# GLOBAL PLACEMENT AND SCAN STITCHING
place: $(BUILD_DIR)/5_place.odb check-floorplan

$(BUILD_DIR)/5_place.stamp: $(BUILD_DIR)/4_pdn.odb FORCE
	@$(call settings_upto,REPAIR,5_place)
	@$(STAMP) $@ $(BUILD_DIR)/4_pdn.odb flow/place.tcl flow/scan_chains.tcl flow/regions.tcl flow/report.tcl $(BUILD_DIR)/5_place_settings.tcl $(TOOLS)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.stamp
	@$(RUN) $(LOGS)/5_place.log $(OPENROAD) flow/place.tcl

# The placed database is judged against the target over the growth factor, the final one against the target.
CHECK_DB ?= $(BUILD_DIR)/5_place.odb
CHECK_STAGE ?= place

check-floorplan: $(BUILD_DIR)/5_place.odb
	@CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) VARIANT=$(VARIANT) $(RUN) $(LOGS)/check_floorplan.log $(OPENROAD) scripts/check_floorplan.tcl
	@cat $(BUILD_DIR)/reports/check_floorplan.txt

# LEGALIZATION AND REPAIR
repair: $(BUILD_DIR)/6_repair.odb

$(BUILD_DIR)/6_repair.stamp: $(BUILD_DIR)/5_place.odb FORCE
	@$(call settings_upto,FLOORPLAN CHECK,6_repair)
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb flow/repair.tcl flow/rebuffer.tcl flow/regions.tcl flow/report.tcl $(BUILD_DIR)/6_repair_settings.tcl $(TOOLS)

$(BUILD_DIR)/6_repair.odb: $(BUILD_DIR)/6_repair.stamp
	@$(RUN) $(LOGS)/6_repair.log $(OPENROAD) flow/repair.tcl

# CLOCK TREE
cts: $(BUILD_DIR)/7_cts.odb

$(BUILD_DIR)/7_cts.stamp: $(BUILD_DIR)/6_repair.odb FORCE
	@$(call settings_upto,ROUTING,7_cts)
	@$(STAMP) $@ $(BUILD_DIR)/6_repair.odb flow/cts.tcl flow/rebuffer.tcl flow/regions.tcl flow/report.tcl $(BUILD_DIR)/7_cts_settings.tcl $(TOOLS)

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts.stamp
	@$(RUN) $(LOGS)/7_cts.log $(OPENROAD) flow/cts.tcl

# ROUTING
route: $(BUILD_DIR)/8_route.odb

# OVERFLOW_ITERATIONS, ROUTE_ITERATIONS and ANTENNA_ROUNDS bound a trial run; their values are hashed with the
# stage's inputs, so that a change of bound routes again.
$(BUILD_DIR)/8_route.stamp: $(BUILD_DIR)/7_cts.odb FORCE
	@echo "OVERFLOW_ITERATIONS=$(OVERFLOW_ITERATIONS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" > $(BUILD_DIR)/8_route_bounds.txt
	@$(STAMP) $@ $(BUILD_DIR)/7_cts.odb flow/route.tcl flow/rebuffer.tcl flow/regions.tcl flow/report.tcl $(BUILD_DIR)/8_route_bounds.txt $(COMMON)

$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_route.stamp
	@$(RUN) $(LOGS)/8_route.log $(OPENROAD) flow/route.tcl

# ANTENNAS AND FILL
fill: $(BUILD_DIR)/9_fill.odb

$(BUILD_DIR)/9_fill.stamp: $(BUILD_DIR)/8_route.odb FORCE
	@echo "ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" > $(BUILD_DIR)/9_fill_bounds.txt
	@$(STAMP) $@ $(BUILD_DIR)/8_route.odb flow/finish.tcl flow/regions.tcl flow/report.tcl $(BUILD_DIR)/9_fill_bounds.txt $(COMMON)

$(BUILD_DIR)/9_fill.odb: $(BUILD_DIR)/9_fill.stamp
	@$(RUN) $(LOGS)/9_fill.log $(OPENROAD) flow/finish.tcl

# ECO
# Setup, hold and electrical repair on the filled database and its SPEF, in rounds (at most ECO_ROUNDS, default 3).
# ECO=FILE names a Tcl change applied first; ROUTE_ITERATIONS bounds the detailed route of a trial run.
# Closing rounds of hold and electrical repair follow the rounds where the kept database still misses either.
# ECO_DETOURS=1 runs a round again without the repairs whose nets global routing sent on detours, and
# ECO_CLOCK_FAR=1 puts the clock slew session's repeaters on their loads' side of a memory. Both revisions take
# both; 0 leaves either off, as the base's Release 1.0 database was built.
ECO_DETOURS ?= 1
ECO_CLOCK_FAR ?= 1
export ECO_DETOURS ECO_CLOCK_FAR
eco: $(BUILD_DIR)/10_eco.odb

$(BUILD_DIR)/10_eco.stamp: $(BUILD_DIR)/9_fill.odb FORCE
	@echo "ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)$(if $(ECO_ROUNDS), ECO_ROUNDS=$(ECO_ROUNDS))$(if $(ECO_DETOURS), ECO_DETOURS=$(ECO_DETOURS))$(if $(ECO_CLOCK_FAR), ECO_CLOCK_FAR=$(ECO_CLOCK_FAR))" > $(BUILD_DIR)/10_eco_bounds.txt
	@$(STAMP) $@ $(BUILD_DIR)/9_fill.odb $(BUILD_DIR)/9_fill.spef flow/eco.tcl flow/rebuffer.tcl flow/regions.tcl flow/report.tcl \
	  $(BUILD_DIR)/10_eco_bounds.txt $(ECO) $(COMMON)

$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/10_eco.stamp
	@$(RUN) $(LOGS)/10_eco.log $(OPENROAD) flow/eco.tcl

# GDS AND HAND-OFF VIEWS
MEMORIES := $(shell python3 flow/design.py $(DESIGN) macros)

gds: $(BUILD_DIR)/leveret.gds

views: $(BUILD_DIR)/leveret.spef $(BUILD_DIR)/leveret_slow_1p08V_125C.lib $(BUILD_DIR)/leveret_typ_1p20V_25C.lib \
  $(BUILD_DIR)/leveret_fast_1p32V_m40C.lib

$(BUILD_DIR)/11_views.stamp: $(BUILD_DIR)/10_eco.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/10_eco.odb flow/views.tcl flow/timing_model.tcl flow/stream.py $(COMMON)

$(BUILD_DIR)/leveret.spef: $(BUILD_DIR)/11_views.stamp
	@$(RUN) $(LOGS)/11_views.log $(OPENROAD) flow/views.tcl

$(BUILD_DIR)/leveret.gds: $(BUILD_DIR)/leveret.spef
	@$(RUN) $(LOGS)/11_gds.log $(PYTHON_EXE) flow/stream.py leveret $(BUILD_DIR)/leveret.def $@ $(MEMORIES)

$(BUILD_DIR)/leveret_slow_1p08V_125C.lib: $(BUILD_DIR)/leveret.spef
	@CORNER=slow $(RUN) $(LOGS)/11_model_slow.log $(OPENROAD) flow/timing_model.tcl

$(BUILD_DIR)/leveret_typ_1p20V_25C.lib: $(BUILD_DIR)/leveret.spef
	@CORNER=typ $(RUN) $(LOGS)/11_model_typ.log $(OPENROAD) flow/timing_model.tcl

$(BUILD_DIR)/leveret_fast_1p32V_m40C.lib: $(BUILD_DIR)/leveret.spef
	@CORNER=fast $(RUN) $(LOGS)/11_model_fast.log $(OPENROAD) flow/timing_model.tcl

final: gds views

# CONGESTION AT PLACEMENT
congestion: $(BUILD_DIR)/6_repair.odb
	@$(RUN) $(LOGS)/6_congestion.log $(OPENROAD) flow/congestion.tcl
	@grep -A 10 "Final congestion report" $(LOGS)/6_congestion.log

# WORST PATHS BY UNIT
PATHS_STAGE ?= 6_repair
PATHS_REPORT ?= $(BUILD_DIR)/reports/paths_by_unit.txt

paths: $(BUILD_DIR)/$(PATHS_STAGE).odb
	@STAGE=$(PATHS_STAGE) $(RUN) $(LOGS)/paths_$(PATHS_STAGE).log $(OPENROAD) flow/paths.tcl
	@mkdir -p $(dir $(PATHS_REPORT))
	@python3 flow/paths_by_unit.py $(BUILD_DIR)/reports/paths_$(PATHS_STAGE).json > $(PATHS_REPORT)
	@head -n 30 $(PATHS_REPORT)

# SIGN-OFF
signoff-early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/leveret.toml --early $(BUILD_DIR)/5_place.odb --out $(BUILD_DIR)/signoff-early

# Every check of signoff, both modes and every corner, on the final database and GDS, then the project's own checks.
# Each runs whatever the others gave, and any failure fails the target. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv, against which the record check judges later runs.
# `make signoff` builds both revisions' layouts side by side (the base at THREADS, the final drop at WPP_THREADS),
# then signs each off in turn, runs the project's own checks on each and compares their pin sets.
SIGNOFF_JOBS ?= 6
# The revision's sign-off holds more memory than the base's (its main process reached 28 GB at -j 6).
WPP_SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan scan-sim xcheck clock-report top-metal2 connectivity
VARIANT ?= base
WPP_THREADS ?= 6
WPP_BUILD := build/leveret-wpp
# The final drop implements the base's floorplan (same settings and scripts) with its own netlist; its cells are
# held at 54% in that outline.
WPP_MAKE := DESIGN=design_wpp.json BUILD_DIR=$(WPP_BUILD) VARIANT=wpp UTILIZATION_TARGET=54.0 THREADS=$(WPP_THREADS)
export UTILIZATION_TARGET

.PHONY: signoff-variant wpp-final

# Both layouts are built side by side, and the base's own checks run once its layout is done. The revision's sign-off
# runs alone once both layouts are done; then the base's sign-off runs at BASE_SIGNOFF_JOBS with the revision's own
# checks, the pin comparison and the revision's hand-off beside it, and the base's hand-off follows. A sign-off run
# takes up to about 42 GB with its DRC jobs (the revision's at -j 4) and a layout stage up to 13 GB: the base's sign-off at -j 6 beside the revision's ECO stage was
# stopped by the kernel's out-of-memory killer with 47.7 GB in use (fifth release pass), and the revision's at -j 6,
# with the own checks beside it, when its main process held 28 GB.
BASE_SIGNOFF_JOBS ?= 4

signoff:
	@mkdir -p $(BUILD_DIR) $(WPP_BUILD)
	@$(MAKE) --no-print-directory wpp-rtl WPP_SRC=build/wpp/src
	@status=0; \
	echo "building both revisions: $(BUILD_DIR)/final.log, $(WPP_BUILD)/final.log"; \
	$(MAKE) --no-print-directory final > $(BUILD_DIR)/final.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory final $(WPP_MAKE) > $(WPP_BUILD)/final.log 2>&1 & wpp=$$!; \
	if wait $$base; then \
	  $(MAKE) --no-print-directory own-checks > $(BUILD_DIR)/own_checks.log 2>&1 || status=1; \
	  cat $(BUILD_DIR)/own_checks.log; \
	else \
	  echo "base layout: FAIL"; status=1; \
	fi; \
	wait $$wpp || { echo "final drop layout: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory signoff-tool $(WPP_MAKE) SIGNOFF_JOBS=$(WPP_SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory signoff-tool SIGNOFF_JOBS=$(BASE_SIGNOFF_JOBS) > $(BUILD_DIR)/signoff_tool.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory own-checks $(WPP_MAKE) > $(WPP_BUILD)/own_checks.log 2>&1 || status=1; \
	cat $(WPP_BUILD)/own_checks.log; \
	if $(MAKE) --no-print-directory compare-pins > $(WPP_BUILD)/compare_pins.log 2>&1; then \
	  echo "own check compare-pins: PASS"; \
	else \
	  echo "own check compare-pins: FAIL, see $(WPP_BUILD)/compare_pins.log"; status=1; \
	fi; \
	$(MAKE) --no-print-directory handoff-variant $(WPP_MAKE) > $(WPP_BUILD)/handoff.log 2>&1 || \
	  { echo "revision hand-off views: FAIL, see $(WPP_BUILD)/handoff.log"; status=1; }; \
	wait $$checks || status=1; \
	cat $(BUILD_DIR)/signoff_tool.log; \
	$(MAKE) --no-print-directory handoff-variant > $(BUILD_DIR)/handoff.log 2>&1 || \
	  { echo "base hand-off views: FAIL, see $(BUILD_DIR)/handoff.log"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "hand-off views of both revisions (abstract checked): in $(HANDOFF_DIR)"; fi; \
	exit $$status

# One revision (VARIANT, with its DESIGN and BUILD_DIR): signoff, then the project's own checks. `make signoff`
# runs the own checks of both revisions in a stream beside the two sign-off runs, which need the memory one at a
# time.
signoff-variant: final
	@$(MAKE) --no-print-directory signoff-tool; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: signoff-tool own-checks
# Neither depends on the layout's stages, since `make signoff` runs them side by side once both layouts are built:
# two makes weighing the same stamps at once could each read a settings file that the other is writing.
signoff-tool:
	@echo "== $(VARIANT): signoff in $(BUILD_DIR)"
	@status=0; \
	signoff run signoff/leveret.toml -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff \
	  > $(BUILD_DIR)/signoff.log 2>&1 || status=1; \
	tail -n 60 $(BUILD_DIR)/signoff.log; \
	exit $$status

own-checks:
	@echo "== $(VARIANT): own checks in $(BUILD_DIR)"
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check SCAN_DB=$(BUILD_DIR)/10_eco.odb CHECK_DB=$(BUILD_DIR)/10_eco.odb \
	    CHECK_STAGE=final > $(LOGS)/own_$$check.log 2>&1; then \
	    echo "own check $$check: PASS"; \
	  else \
	    echo "own check $$check: FAIL, see $(LOGS)/own_$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# The final drop's layout alone, from its patched RTL.
wpp-final:
	@$(MAKE) --no-print-directory wpp-rtl WPP_SRC=build/wpp/src
	@$(MAKE) --no-print-directory final $(WPP_MAKE)

# IR-DROP FEED POINTS
power-sources: $(BUILD_DIR)/4_pdn.odb
	@$(RUN) $(LOGS)/power_sources.log $(OPENROAD) flow/power_sources.tcl

# CONTINUOUS INTEGRATION
# The signoff checks run beside synthesis and placement.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 4

ci:
	@mkdir -p $(BUILD_DIR)
	@$(MAKE) --no-print-directory eco-driver-test || { echo "CI FAIL"; exit 1; }
	@echo "signoff --only $(CI_CHECKS) in $(BUILD_DIR)/signoff-ci.log"
	@start=$$(date +%s); \
	signoff run signoff/leveret.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD_DIR)/signoff-ci \
	  > $(BUILD_DIR)/signoff-ci.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory place signoff-early; flow=$$?; \
	wait $$checks; signoff=$$?; \
	tail -n 15 $(BUILD_DIR)/signoff-ci.log; \
	echo "ci: $$(( $$(date +%s) - start )) s, flow status $$flow, signoff status $$signoff"; \
	if [ $$flow -ne 0 ] || [ $$signoff -ne 0 ]; then echo "CI FAIL"; exit 1; fi; \
	echo "CI PASS"

# The ECO stage's driver (which rounds run, which database is kept) against stand-in rounds, in a second.
eco-driver-test:
	@mkdir -p $(BUILD_DIR)
	@tclsh tests/eco/driver_test.tcl > $(BUILD_DIR)/eco_driver_test.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|eco driver test)' $(BUILD_DIR)/eco_driver_test.log; exit $$status

# OWN CHECKS
SCAN_DB ?= $(BUILD_DIR)/10_eco.odb

xcheck:
	bash tests/xprop/run.sh $(BUILD_DIR)/xcheck

scan-sim:
	bash scripts/scan_shift.sh $(SCAN_DB) $(BUILD_DIR)/scan_sim

clock-report:
	@$(RUN) $(LOGS)/clock_report.log $(OPENROAD) scripts/clock_report.tcl
	@cat $(BUILD_DIR)/reports/clock_report.txt

top-metal2: $(BUILD_DIR)/leveret.gds
	$(PYTHON_EXE) scripts/check_top_metal2.py $(BUILD_DIR)/leveret.gds

# Wire connectivity of the GDS against the DEF, by KLayout's extraction: it stands in for sign-off's shorts item,
# whose Magic extraction joins Via1 cuts of different nets at the minimum spacing (runs/lvs-short.rst).
connectivity: $(BUILD_DIR)/leveret.gds
	$(PYTHON_EXE) scripts/check_connectivity.py $(BUILD_DIR)/leveret.gds $(BUILD_DIR)/leveret.def

clean-flow:
	rm -rf $(BUILD_DIR)

# WAVEFRONT REVISION
# The RTL of the wavefront revision is the base RTL with the patches of eco/wpp applied in order.
WPP_SRC ?= $(BUILD_DIR)/../wpp/src

.PHONY: wpp-rtl wpp-ci

wpp-rtl:
	bash flow/variant.sh wpp $(WPP_SRC)

# The revision's checks on its RTL, under the name leveret-wpp. design_wpp.json names the patched copy under
# build/wpp, so the copy is made there whatever BUILD_DIR is.
WPP_CI_CHECKS ?= lock,design,bench,coverage

wpp-ci:
	@$(MAKE) --no-print-directory wpp-rtl WPP_SRC=build/wpp/src
	signoff run signoff/leveret.toml -D variant=wpp --only $(WPP_CI_CHECKS) -j $(CI_JOBS) --out build/wpp/signoff-ci

# HAND-OFF
# Each revision's views go to build/handoff/<revision>: GDS, LEF abstract, Liberty at three corners, netlists, SPEF
# per corner, SDC per mode, pin order, database, and the reports of its sign-off run, which must exist.
HANDOFF_DIR ?= build/handoff
STDCELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
MEMORY_LEFS := $(foreach memory,$(MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(memory).lef)

.PHONY: handoff handoff-variant

handoff:
	@$(MAKE) --no-print-directory wpp-rtl WPP_SRC=build/wpp/src
	@$(MAKE) --no-print-directory handoff-variant
	@$(MAKE) --no-print-directory handoff-variant $(WPP_MAKE)

handoff-variant: final
	@test -f $(BUILD_DIR)/signoff/report.json || { echo "handoff: no sign-off run in $(BUILD_DIR)/signoff (make signoff)"; exit 1; }
	@MODE=func $(RUN) $(LOGS)/12_sdc_func.log $(OPENROAD) flow/handoff_sdc.tcl
	@MODE=shift $(RUN) $(LOGS)/12_sdc_shift.log $(OPENROAD) flow/handoff_sdc.tcl
	@for mode in func shift; do \
	  sdc=$$(python3 scripts/mode_sdc.py signoff/leveret.toml $$mode) || exit 1; \
	  MODE=$$mode SIGNOFF_SDC="$$sdc" $(RUN) $(LOGS)/12_sdc_check_$$mode.log $(OPENROAD) scripts/check_handoff_sdc.tcl \
	    || exit 1; \
	done
	@$(PYTHON_EXE) scripts/abstract.py $(BUILD_DIR)/leveret.def $(STDCELL_LEF)/sg13g2_tech.lef \
	  $(STDCELL_LEF)/sg13g2_stdcell.lef $(BUILD_DIR)/leveret_abstract.lef $(MEMORY_LEFS)
	@$(PYTHON_EXE) scripts/check_abstract.py $(BUILD_DIR)/leveret_abstract.lef $(BUILD_DIR)/leveret.def
	@$(PYTHON_EXE) scripts/pin_order.py $(BUILD_DIR)/leveret.def $(BUILD_DIR)/leveret_pins.txt
	@dest=$(HANDOFF_DIR)/$(VARIANT); rm -rf $$dest; mkdir -p $$dest/reports; \
	cp $(BUILD_DIR)/leveret.gds $(BUILD_DIR)/leveret.v $(BUILD_DIR)/leveret_power.v $(BUILD_DIR)/leveret.def \
	  $(BUILD_DIR)/leveret_func.sdc $(BUILD_DIR)/leveret_shift.sdc $(BUILD_DIR)/leveret_pins.txt \
	  $(BUILD_DIR)/leveret_slow_1p08V_125C.lib $(BUILD_DIR)/leveret_typ_1p20V_25C.lib \
	  $(BUILD_DIR)/leveret_fast_1p32V_m40C.lib $$dest/; \
	cp $(BUILD_DIR)/leveret_abstract.lef $$dest/leveret.lef; \
	cp $(BUILD_DIR)/leveret_slow.spef $$dest/leveret_slow_1p08V_125C.spef; \
	cp $(BUILD_DIR)/leveret.spef $$dest/leveret_typ_1p20V_25C.spef; \
	cp $(BUILD_DIR)/leveret_fast.spef $$dest/leveret_fast_1p32V_m40C.spef; \
	cp $(BUILD_DIR)/10_eco.odb $$dest/leveret.odb; \
	cp $(BUILD_DIR)/signoff/report.json $(BUILD_DIR)/signoff.log $$dest/reports/; \
	cp $(BUILD_DIR)/reports/*.txt $$dest/reports/ 2>/dev/null || true; \
	echo "handoff: $$dest"; ls $$dest

# PIN SETS OF THE TWO REVISIONS
# Both final layouts must have every pin where the base put it: name, direction, layer, shape, place and order.
BASE_DEF ?= build/leveret/leveret.def
REVISION_DEF ?= build/leveret-wpp/leveret.def

.PHONY: compare-pins

compare-pins:
	python3 scripts/compare_pins.py $(BASE_DEF) $(REVISION_DEF)
