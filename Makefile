# SNOWCAP-MRF build

NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/snowcap_mrf/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/snowcap_mrf/$(FLOW_VARIANT)

# The platform's list is replaced here, because it sets DONT_USE_CELLS itself. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: synth floorplan place stage-balance clean-flow

# ORFS rebuilds a stage when its inputs change, but not when a hook script in flow/ does: run clean-flow after editing one.

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan
	scripts/utilization $(RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_shift CHECK_MODE=shift
	scripts/utilization $(RESULTS)/3_3_place_gp.odb
	scripts/slvt_share $(RESULTS)/3_3_place_gp.odb
	scripts/check_floorplan $(RESULTS)/3_3_place_gp.odb

stage-balance:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_balance.tcl RUN_LOG_NAME_STEM=stage_balance \
		BALANCE_ODB=$(RESULTS)/3_3_place_gp.odb

.PHONY: cts route final eco extract views scan-flush scan-flush-faults stage-balance-final signoff

cts: place
	$(ORFS) place
	$(ORFS) cts

route: cts
	$(ORFS) grt
	$(ORFS) route

final: route
	$(ORFS) finish
	scripts/utilization $(RESULTS)/6_final.odb
	scripts/slvt_share $(RESULTS)/6_final.odb
	scripts/check_floorplan $(RESULTS)/6_final.odb
	scripts/layout_picture $(RESULTS)/6_final.odb build/pictures/$(FLOW_VARIANT)_final.png

# The layout that the checks after routing read: the variant's own, or its ECO (LAYOUT=base_eco). The chain manifest
# always comes from the variant's stitch.
LAYOUT ?= $(FLOW_VARIANT)
LAYOUT_RESULTS = $(WORK_HOME)/results/asap7/snowcap_mrf/$(LAYOUT)

scan-flush:
	scripts/scan_flush --netlist $(LAYOUT_RESULTS)/6_final.v --manifest $(WORK_HOME)/reports/asap7/snowcap_mrf/$(FLOW_VARIANT)/scan_chains.txt \
		--out build/scan_flush/$(LAYOUT)

# Show the shift test failing on broken chains, swapped manifest lines and missing inputs
scan-flush-faults:
	tests/scan/scan_flush_faults --netlist $(LAYOUT_RESULTS)/6_final.v \
		--manifest $(WORK_HOME)/reports/asap7/snowcap_mrf/$(FLOW_VARIANT)/scan_chains.txt --out build/scan_flush/$(LAYOUT)_faults

stage-balance-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_balance.tcl RUN_LOG_NAME_STEM=stage_balance_final \
		BALANCE_ODB=$(LAYOUT_RESULTS)/6_final.odb BALANCE_SPEF=$(LAYOUT_RESULTS)/6_final.spef

# Timing and electrical ECO on the routed database, written as a variant of its own
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/snowcap_mrf/$(ECO_VARIANT)

# Hold is repaired to a smaller margin than in the flow: the ECO reads the extracted parasitics, and the 15 ps of the
# flow added 264 hold buffers to run full1, whose sign-off hold was +3.6 ps.
ECO_HOLD_MARGIN = 8
# ECO_ROUTE = all rebuilds the grid and routes every signal again; touched reroutes only the nets that the ECO changes.
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's extraction of the same layout (build/signoff/full/parasitics).
ECO_ROUTE ?= all
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

eco: final
	mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_SPEF=$(RESULTS)/6_final.spef \
		ECO_ROUTE=$(ECO_ROUTE) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	scripts/utilization $(ECO_RESULTS)/6_final.odb
	scripts/slvt_share $(ECO_RESULTS)/6_final.odb
	scripts/check_floorplan $(ECO_RESULTS)/6_final.odb $(RESULTS)/2_floorplan.odb
	scripts/layout_picture $(ECO_RESULTS)/6_final.odb build/pictures/$(ECO_VARIANT).png

# Liberty views at SS and FF, each in a session of its own, the abstract LEF, the GDS and the netlist, of the layout
# that LAYOUT names
VIEWS = build/views/$(LAYOUT)

views: final
	for corner in slow fast; do \
		$(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_ODB=$(LAYOUT_RESULTS)/6_final.odb VIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef VIEW_DIR=$(CURDIR)/$(VIEWS) || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.spef $(VIEWS)/

# Sign-off's own extraction of the routed layout at each corner, for the ECO
EXTRACT = build/signoff/extract

extract: final
	$(SIGNOFF) -D layout=$(FLOW_VARIANT) --only parasitics -j $(NUM_CORES) --out $(EXTRACT)

# Build to GDS, extract, run the ECO on what is left (it routes only the nets that it changes, and passes the layout
# on unchanged when it changes nothing), run the project's own checks and every sign-off check in both modes on the
# ECO's layout, then build the views of that layout. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv. The views are built whatever the verdict, and the target then fails with sign-off.
signoff: extract
	$(MAKE) eco ECO_ROUTE=touched ECO_SPEF_SLOW=$(EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(EXTRACT)/parasitics/FF.spef
	$(MAKE) scan-flush stage-balance-final FLOW_VARIANT=$(FLOW_VARIANT) LAYOUT=$(ECO_VARIANT)
	$(SIGNOFF) -D layout=$(ECO_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full; \
		echo $$? > build/signoff/full.status
	$(MAKE) views LAYOUT=$(ECO_VARIANT)
	exit $$(cat build/signoff/full.status)

clean-flow:
	rm -rf $(WORK_HOME)

# Model, vectors and benches
PYTHON ?= python3
SIGNOFF = signoff run signoff/snowcap_mrf.toml
LANE_BENCH = build/lane/verilator/Vsnowcap_lane_tb
LANE_SOURCES = rtl/snowcap_lane_rom_pkg.sv rtl/snowcap_lane_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/snowcap_clock_gate.sv \
	$(filter rtl/snowcap_lane_%.sv,$(filter-out rtl/snowcap_lane_pkg.sv rtl/snowcap_lane_rom_pkg.sv,$(shell $(PYTHON) -c \
	"import json; print(' '.join(json.load(open('design.json'))['files']))"))) rtl/snowcap_lane.sv tests/lane/snowcap_lane_tb.sv

.PHONY: model vectors vectors-check lane-test bench mutants fourstate early test ci

model:
	$(PYTHON) model/test_lane.py
	$(PYTHON) model/snowcap.py check

vectors:
	$(PYTHON) model/gen_rom.py
	$(PYTHON) model/gen_lane_vectors.py
	$(PYTHON) model/gen_cases.py

# Regenerate every generated file and fail if any differs from the committed one
vectors-check: vectors
	git diff --exit-code --stat -- rtl/snowcap_lane_rom_pkg.sv tests/cases

lane-test:
	mkdir -p build/lane
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module snowcap_lane_tb -Mdir build/lane/verilator $(LANE_SOURCES)
	$(LANE_BENCH)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only coverage,mutants -j $(NUM_CORES) --out build/signoff/mutants

fourstate:
	scripts/fourstate_reset

early: place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb

test: model vectors-check lane-test bench mutants fourstate

ci: test early
