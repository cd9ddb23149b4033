# SNOWCAP-MRF build

NUM_CORES ?= 8
FLOW_VARIANT ?= base

WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/snowcap_mrf/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/snowcap_mrf/$(FLOW_VARIANT)
BASE_RESULTS = $(WORK_HOME)/results/asap7/snowcap_mrf/base

# Each configuration has its own flow settings and sign-off configuration: release 2.0 is the variant base, the
# compact derivative every variant whose name starts with compact, and the 1.25 GHz grade every variant whose name
# starts with fast, which synthesizes its own file list. Their ECOs add _eco. The derivative takes base's
# synthesized database as its own, and the flow is told never to remake it, because the flow's synthesis step would
# otherwise run again for a new variant.
ifneq ($(filter fast%,$(FLOW_VARIANT)),)
CONFIGURATION = snowcap_mrf_fast
FLOW_CONFIG = flow/fast.mk
SIGNOFF_DIR = build/signoff/fast
SYNTH_KEPT =
else ifneq ($(filter compact%,$(FLOW_VARIANT)),)
CONFIGURATION = snowcap_mrf_compact
FLOW_CONFIG = flow/compact.mk
SIGNOFF_DIR = build/signoff/compact
SYNTH_KEPT = -o $(RESULTS)/1_synth.odb -o $(RESULTS)/1_synth.sdc
else
CONFIGURATION = snowcap_mrf
FLOW_CONFIG = flow/config.mk
SIGNOFF_DIR = build/signoff
SYNTH_KEPT =
endif

# The platform's list is replaced here, because it sets DONT_USE_CELLS itself. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile $(SYNTH_KEPT) DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: synth floorplan place stage-balance clean-flow

# ORFS rebuilds a stage when its inputs change, but not when a hook script in flow/ does: run clean-flow after editing one.

ifneq ($(SYNTH_KEPT),)
synth:
	$(MAKE) synth FLOW_VARIANT=base
	mkdir -p $(RESULTS)
	cp -p $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/1_synth.odb $(BASE_RESULTS)/1_synth.sdc $(RESULTS)/
else
synth:
	$(ORFS) synth
endif

floorplan: synth
	$(ORFS) floorplan
	scripts/utilization $(RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_shift CHECK_MODE=shift
	scripts/utilization $(RESULTS)/3_3_place_gp.odb
	scripts/slvt_share $(RESULTS)/3_3_place_gp.odb
	scripts/check_floorplan --config $(FLOW_CONFIG) $(RESULTS)/3_3_place_gp.odb

stage-balance:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_balance.tcl RUN_LOG_NAME_STEM=stage_balance \
		BALANCE_ODB=$(RESULTS)/3_3_place_gp.odb

.PHONY: cts route final eco extract views views-record scan-flush scan-flush-faults stage-balance-final signoff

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
	scripts/check_floorplan --config $(FLOW_CONFIG) $(RESULTS)/6_final.odb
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

# Reports of the routed layout on sign-off's extraction of it, one corner a session. The latency and stage-balance
# reports are hand-off views; the clock and path reports go to the run records.
VIEWS = build/views/$(LAYOUT)
REPORTS = build/reports/$(LAYOUT)
PARASITICS ?= $(SIGNOFF_DIR)/full/parasitics

.PHONY: reports clock-report worst-paths latency-report

reports: stage-balance-final clock-report clock-report-tree hold-report power-report worst-paths latency-report

stage-balance-final:
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_balance.tcl RUN_LOG_NAME_STEM=stage_balance_final \
		BALANCE_ODB=$(LAYOUT_RESULTS)/6_final.odb BALANCE_SPEF=$(CURDIR)/$(PARASITICS)/SS.spef \
		BALANCE_REPORT=$(CURDIR)/$(VIEWS)/stage_balance.txt

clock-report:
	mkdir -p $(REPORTS)
	$(ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_slow \
		CLOCK_ODB=$(LAYOUT_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(PARASITICS)/SS.spef CLOCK_REPORT=$(CURDIR)/$(REPORTS)/clock_ss.txt
	$(ORFS) run CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_typical \
		CLOCK_ODB=$(LAYOUT_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(PARASITICS)/TT.spef CLOCK_REPORT=$(CURDIR)/$(REPORTS)/clock_tt.txt
	$(ORFS) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fast \
		CLOCK_ODB=$(LAYOUT_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(PARASITICS)/FF.spef CLOCK_REPORT=$(CURDIR)/$(REPORTS)/clock_ff.txt

# Hold buffers of the layout by class and by the stage that added them, from the stage databases of FLOW_VARIANT.
# HOLD_ECO lists the ECO variants from the variant's final database to LAYOUT, in order (release 1.2: base_eco
# slice_tag).
HOLD_ECO ?= $(filter-out $(FLOW_VARIANT),$(LAYOUT))
# Power groups of the layout at the workload, on the typical extraction and the workload activity of its sign-off
ACTIVITY ?= $(dir $(PARASITICS))activity/activity.tcl

# The clock report of the tree stage, on wires estimated from the placement
clock-report-tree:
	mkdir -p build/reports/$(FLOW_VARIANT)
	for pair in slow:ss typical:tt fast:ff; do \
		$(ORFS) run CORNERS=$${pair%:*} RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_tree_$${pair%:*} \
			CLOCK_ODB=$(RESULTS)/4_1_cts.odb CLOCK_SPEF=placement \
			CLOCK_REPORT=$(CURDIR)/build/reports/$(FLOW_VARIANT)/clock_tree_$${pair#*:}.txt || exit 1; \
	done

.PHONY: hold-report power-report congestion-map

# Global-routing congestion of MAP_ODB (the variant's 5_1_grt.odb by default): the overflowing edges and a picture
MAP_ODB ?= $(RESULTS)/5_1_grt.odb
MAP_NAME ?= $(FLOW_VARIANT)

congestion-map:
	mkdir -p build/reports/$(MAP_NAME) build/pictures
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map MAP_ODB=$(MAP_ODB) \
		MAP_REPORT=$(CURDIR)/build/reports/$(MAP_NAME)/congestion.rpt MAP_PICTURE=$(CURDIR)/build/pictures/$(MAP_NAME)_congestion.png
	test -s build/pictures/$(MAP_NAME)_congestion.png

hold-report:
	mkdir -p $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers HOLD_RESULTS=$(RESULTS) \
		HOLD_ECO="$(addprefix $(WORK_HOME)/results/asap7/snowcap_mrf/,$(HOLD_ECO))" HOLD_LAYOUT=$(LAYOUT_RESULTS)/6_final.odb \
		HOLD_REPORT=$(CURDIR)/$(REPORTS)/hold_buffers.txt

power-report:
	mkdir -p $(REPORTS)
	$(ORFS) run CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/power_groups.tcl RUN_LOG_NAME_STEM=power_groups \
		POWER_ODB=$(LAYOUT_RESULTS)/6_final.odb POWER_SPEF=$(CURDIR)/$(PARASITICS)/TT.spef \
		POWER_ACTIVITY=$(CURDIR)/$(ACTIVITY) POWER_REPORT=$(CURDIR)/$(REPORTS)/power_groups.txt

worst-paths:
	mkdir -p $(REPORTS)
	$(ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_setup \
		PATHS_CHECK=setup PATHS_ODB=$(LAYOUT_RESULTS)/6_final.odb PATHS_SPEF=$(CURDIR)/$(PARASITICS)/SS.spef \
		PATHS_REPORT=$(CURDIR)/$(REPORTS)/paths_setup_ss.txt
	$(ORFS) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_hold \
		PATHS_CHECK=hold PATHS_ODB=$(LAYOUT_RESULTS)/6_final.odb PATHS_SPEF=$(CURDIR)/$(PARASITICS)/FF.spef \
		PATHS_REPORT=$(CURDIR)/$(REPORTS)/paths_hold_ff.txt

# Result latency of every index of the workload run, on the final netlist
latency-report:
	mkdir -p $(VIEWS)
	scripts/latency_report --netlist $(LAYOUT_RESULTS)/6_final.v --out build/latency/$(LAYOUT) --report $(VIEWS)/latency.rst \
		$(if $(filter design.json,$(DESIGN_LIST)),,--design $(DESIGN_LIST) --cases $(BENCH_CASES))

# Timing and electrical ECO on the routed database, written as a variant of its own
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/snowcap_mrf/$(ECO_VARIANT)

# Hold is repaired to a smaller margin than in the flow: the ECO reads the extracted parasitics, and the 15 ps of the
# flow added 264 hold buffers to run full1, whose sign-off hold was +3.6 ps.
ECO_HOLD_MARGIN = 8
# ECO_ROUTE = all rebuilds the grid and routes every signal again; touched reroutes only the nets that the ECO changes.
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's extraction of the same layout ($(SIGNOFF_DIR)/full/parasitics).
ECO_ROUTE ?= all
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

eco: final
	mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_SPEF=$(RESULTS)/6_final.spef \
		ECO_ROUTE=$(ECO_ROUTE) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	scripts/utilization $(ECO_RESULTS)/6_final.odb $(RESULTS)/2_floorplan.odb
	scripts/slvt_share $(ECO_RESULTS)/6_final.odb
	scripts/check_floorplan --config $(FLOW_CONFIG) $(ECO_RESULTS)/6_final.odb $(RESULTS)/2_floorplan.odb
	scripts/layout_picture $(ECO_RESULTS)/6_final.odb build/pictures/$(ECO_VARIANT).png

# Hand-off views of the layout that LAYOUT names, on sign-off's extraction of it: Liberty and the constraints of each
# mode at SS and FF, each in a session of its own, the abstract, GDS, netlist and SPEF. Each view is then read back in
# a fresh session. The netlist is read back first, because the Liberty read-back fails on any port where the model
# reads a slack more than 1 ps better than the netlist does.
VIEW_PARASITICS ?= $(PARASITICS)
VIEW_ARGS = VIEW_ODB=$(LAYOUT_RESULTS)/6_final.odb VIEW_DIR=$(abspath $(VIEWS))
READBACK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_readback.tcl $(VIEW_ARGS)

views: final
	rm -rf $(VIEWS)
	for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; spef=$(abspath $(VIEW_PARASITICS))/$${pair#*:}.spef; \
		$(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			$(VIEW_ARGS) VIEW_SPEF=$$spef || exit 1; \
		for mode in func shift; do \
			$(ORFS) run CORNERS=$$corner VIEW_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
				RUN_LOG_NAME_STEM=views_$${mode}_$$corner $(VIEW_ARGS) VIEW_SPEF=$$spef || exit 1; \
		done; \
		cp $$spef $(VIEWS)/snowcap_mrf_$$corner.spef || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS)/snowcap_mrf.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS)/snowcap_mrf.v
	$(READBACK) VIEW_CHECK=lef RUN_LOG_NAME_STEM=views_readback_lef
	$(MAKE) --no-print-directory abstract-check LAYOUT=$(LAYOUT)
	for corner in slow fast; do \
		for mode in func shift; do \
			$(READBACK) VIEW_CHECK=netlist VIEW_CORNER=$$corner VIEW_MODE=$$mode \
				RUN_LOG_NAME_STEM=views_readback_$${mode}_$$corner || exit 1; \
		done; \
		$(READBACK) VIEW_CHECK=liberty VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_readback_$$corner || exit 1; \
	done

# Pins and outline of the abstract against release 1.2's, on which the parent's floorplan is built. The compact
# derivative keeps release 1.2's pin names, directions, layers, sides and order, at the positions and outline of its
# own listing (run compact_c2).
ABSTRACT_RELEASE = tests/cases/abstract_release_1_2.txt
ifeq ($(CONFIGURATION),snowcap_mrf_compact)
ABSTRACT_COMPARE = --expect-order $(ABSTRACT_RELEASE) --expect tests/cases/abstract_compact_2_1.txt
else
ABSTRACT_COMPARE = --expect $(ABSTRACT_RELEASE)
endif

.PHONY: abstract-check

abstract-check:
	scripts/abstract_pins $(VIEWS)/snowcap_mrf.lef --out $(VIEWS)/abstract_pins.txt $(ABSTRACT_COMPARE)

# Record of the views, written from the read-back once the views and both reports exist
views-record:
	tclsh scripts/views_record.tcl $(VIEWS)

# Sign-off's own extraction of the routed layout at each corner, for the ECO
EXTRACT = $(SIGNOFF_DIR)/extract

extract: final
	$(SIGNOFF) -D layout=$(FLOW_VARIANT) --only parasitics -j $(NUM_CORES) --out $(EXTRACT)

# Build to GDS, extract, run the timing ECO on what is left (it routes only the nets that it changes, and passes the
# layout on unchanged when it changes nothing), and run the project's own checks and every sign-off check in both modes
# on its layout, base_eco. The views and reports are then built from base_eco on sign-off's extraction.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The views are built whatever the verdict, and
# the target then fails if sign-off failed.
SIGNOFF_JOBS ?= 7

# Release 2.0 and the compact derivative from one synthesis, side by side: release 2.0 on NUM_CORES threads, as in run
# r2s, and the derivative on COMPACT_CORES. Each configuration writes its own log in build/logs.
COMPACT_CORES ?= 7

.PHONY: signoff-layout

signoff:
	$(MAKE) synth FLOW_VARIANT=base
	mkdir -p build/logs
	echo "signoff: release 2.0 and the compact derivative started at $$(date -u +%T)"
	$(MAKE) signoff-layout FLOW_VARIANT=base > build/logs/signoff_base.log 2>&1 & base=$$!; \
		$(MAKE) signoff-layout FLOW_VARIANT=compact NUM_CORES=$(COMPACT_CORES) > build/logs/signoff_compact.log 2>&1; \
		compact=$$?; wait $$base; base=$$?; \
		echo "signoff: ended at $$(date -u +%T), release 2.0 exit $$base, compact derivative exit $$compact"; \
		tail -n 3 build/logs/signoff_base.log build/logs/signoff_compact.log; \
		[ $$base -eq 0 ] && [ $$compact -eq 0 ]

# The derivative's ECO routes every signal again. In run r22 the route of only its changed nets left 264 markers
# (end-of-line keep-outs, spacing and shorts, most on the slice SRAMs' read-data nets) that three routes did not clear.
SIGNOFF_ECO_ROUTE = $(if $(filter snowcap_mrf_compact,$(CONFIGURATION)),all,touched)

signoff-layout: extract
	$(MAKE) eco ECO_ROUTE=$(SIGNOFF_ECO_ROUTE) ECO_SPEF_SLOW=$(EXTRACT)/parasitics/SS.spef ECO_SPEF_FAST=$(EXTRACT)/parasitics/FF.spef
	$(MAKE) scan-flush FLOW_VARIANT=$(FLOW_VARIANT) LAYOUT=$(ECO_VARIANT)
	rm -f $(SIGNOFF_DIR)/full.status
	$(SIGNOFF) -D layout=$(ECO_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full; \
		echo $$? > $(SIGNOFF_DIR)/full.status
	$(MAKE) views reports views-record LAYOUT=$(ECO_VARIANT) PARASITICS=$(SIGNOFF_DIR)/full/parasitics
	echo "signoff: $(ECO_VARIANT) $$(cat $(SIGNOFF_DIR)/full.status)"
	[ "$$(cat $(SIGNOFF_DIR)/full.status)" = 0 ]

clean-flow:
	rm -rf $(WORK_HOME)

# Model, vectors and benches
PYTHON ?= python3
SIGNOFF = signoff run signoff/$(CONFIGURATION).toml

# The benches of the 1.25 GHz grade run its own file list and gate checks, at its clock and on its reset cases, in
# build/fast
ifeq ($(CONFIGURATION),snowcap_mrf_fast)
DESIGN_LIST = design_fast.json
BENCH_PERIOD = 0.8
BENCH_CASES = tests/cases/fast
GATE_CHECKS = tb/fast/snowcap_gate_checks.sv
BENCH_DIR = build/fast
else
DESIGN_LIST = design.json
BENCH_PERIOD = 0.889
BENCH_CASES = tests/cases
GATE_CHECKS = tb/snowcap_gate_checks.sv
BENCH_DIR = build
endif
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_LIST)'))['files']))")

LANE_BENCH = $(BENCH_DIR)/lane/verilator/Vsnowcap_lane_tb
LANE_UNITS = $(filter-out %_pkg.sv %/snowcap_lane.sv,$(foreach file,$(DESIGN_FILES),$(if $(findstring /snowcap_lane_,$(file)),$(file))))
LANE_SOURCES = $(filter %/snowcap_lane_rom_pkg.sv,$(DESIGN_FILES)) $(filter %/snowcap_lane_pkg.sv,$(DESIGN_FILES)) \
	tb/cells/ICGx1_ASAP7_75t_R.sv $(filter %/snowcap_clock_gate.sv,$(DESIGN_FILES)) $(LANE_UNITS) \
	$(filter %/snowcap_lane.sv,$(DESIGN_FILES)) tests/lane/snowcap_lane_tb.sv

.PHONY: model vectors vectors-check lane-test bench mutants fourstate early test ci

model:
	$(PYTHON) model/test_lane.py
	$(PYTHON) model/snowcap.py check

vectors:
	$(PYTHON) model/gen_rom.py
	$(PYTHON) model/gen_lane_vectors.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_tag_age.py
	$(PYTHON) model/gen_fast_cases.py

# Regenerate every generated file and fail if any differs from the committed one or is not committed
vectors-check: vectors
	git diff --exit-code --stat -- rtl/snowcap_lane_rom_pkg.sv tests/cases
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases); \
		if [ -n "$$untracked" ]; then echo "vectors-check: generated files not committed:"; echo "$$untracked"; exit 1; fi

lane-test:
	mkdir -p $(BENCH_DIR)/lane
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module snowcap_lane_tb -Mdir $(BENCH_DIR)/lane/verilator $(LANE_SOURCES)
	$(LANE_BENCH)

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	$(SIGNOFF) --only coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_DIR)/mutants

fourstate:
	scripts/fourstate_reset $(if $(filter design.json,$(DESIGN_LIST)),,--design $(DESIGN_LIST) --period $(BENCH_PERIOD) \
		--cases $(BENCH_CASES) --out $(BENCH_DIR)/bench/fourstate)

# Every run of the testbench again, with the clock-gate checks bound into the lanes and the window, and the tag age
# probe bound into the slice loader
GATES = $(BENCH_DIR)/gates
GATE_BENCH = $(GATES)/verilator/snowcap_mrf_tb
# tag_age runs here only, because the bench's plusargs already hold the twelve runs that sign-off allows
GATE_RUNS = workload gapless depths early_index edges config skip reset_core reset_cfg reset_both negation jumps tag_age
GATE_SOURCES = $(DESIGN_FILES) tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
	$(GATE_CHECKS) tb/snowcap_tag_age_probe.sv tb/snowcap_mrf_monitor.sv tb/snowcap_mrf_tb.sv
GATE_ARGS = +period_ns=$(BENCH_PERIOD) $(if $(filter tests/cases,$(BENCH_CASES)),,+cases=$(BENCH_CASES))

.PHONY: gate-bench gate-checks grade-copies grade-copies-faults

gate-bench:
	mkdir -p $(GATES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique -j $(NUM_CORES) \
		--top-module snowcap_mrf_tb -Mdir $(GATES)/verilator -o snowcap_mrf_tb $(GATE_SOURCES) > $(GATES)/build.log

# A run that fails passes the target only while signoff/pending lists it under GATE_KEY/RUN, and a listed run that
# passes fails it, because its row must then be removed.
GATE_KEY = $(if $(filter snowcap_mrf_fast,$(CONFIGURATION)),gate-checks-fast,gate-checks)

gate-checks: gate-bench
	for run in $(GATE_RUNS); do \
		$(GATE_BENCH) +test=$$run $(GATE_ARGS) > $(GATES)/$$run.log 2>&1; \
		echo "run $$run: $$(grep -h 'BENCH' $(GATES)/$$run.log | tail -1)"; \
		echo "run $$run: $$(grep -h '^tag age:' $(GATES)/$$run.log)"; \
		listed=$$(grep -c "^$(GATE_KEY)/$$run " signoff/pending); \
		if grep -q "^BENCH PASS" $(GATES)/$$run.log && ! grep -q "BENCH FAIL" $(GATES)/$$run.log \
			&& [ $$(grep -c "^gate check:" $(GATES)/$$run.log) -ge 12 ] \
			&& grep -q "^tag age: highest" $(GATES)/$$run.log; then \
			[ $$listed -eq 0 ] || { echo "run $$run: passes, but signoff/pending lists $(GATE_KEY)/$$run"; exit 1; }; \
		else \
			[ $$listed -ne 0 ] || exit 1; \
			echo "run $$run: FAILED, a listed miss ($(GATE_KEY)/$$run in signoff/pending)"; \
		fi; \
	done
	grep -h "^gate check:" $(GATES)/workload.log

# The grade's gate checks and lane package against the locked files, which they may differ from only in the lane's
# groups and stage constants, and the same check on changed copies, each of which must fail
grade-copies:
	scripts/grade_copies

grade-copies-faults:
	tests/grade/grade_copies_faults --out build/fast/grade_copies_faults

# The tag age assertion on the loader of release 1.1, which clears only the buffer that it chooses. Each run must stop
# at the assertion, and must show an age above the bound once the assertion is switched off at run time.
TAG_AGE_FAULT = build/tag_age_fault
TAG_AGE_FAULT_BENCH = $(TAG_AGE_FAULT)/verilator/snowcap_mrf_tb
TAG_AGE_FAULT_RUNS = jumps
TAG_AGE_FAULT_SOURCES = $(patsubst rtl/snowcap_slice_loader.sv,$(TAG_AGE_FAULT)/snowcap_slice_loader.sv,$(GATE_SOURCES))

.PHONY: tag-age-fault

tag-age-fault:
	mkdir -p $(TAG_AGE_FAULT)
	patch --fuzz=0 -p1 -o - rtl/snowcap_slice_loader.sv < tests/cases/stale_tag.patch > $(TAG_AGE_FAULT)/snowcap_slice_loader.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(NUM_CORES) --top-module snowcap_mrf_tb \
		-Mdir $(TAG_AGE_FAULT)/verilator -o snowcap_mrf_tb $(TAG_AGE_FAULT_SOURCES) > $(TAG_AGE_FAULT)/build.log
	for run in $(TAG_AGE_FAULT_RUNS); do \
		$(TAG_AGE_FAULT_BENCH) +test=$$run +period_ns=0.889 > $(TAG_AGE_FAULT)/$$run.log 2>&1; \
		echo "run $$run: $$(grep -m 1 -h 'Assertion failed\|BENCH' $(TAG_AGE_FAULT)/$$run.log)"; \
		grep -m 1 -h "Assertion failed\|BENCH" $(TAG_AGE_FAULT)/$$run.log \
			| grep -q "snowcap_slice_loader.sv:[0-9]*: Assertion failed in .*u_slice_loader.g_tag_age" || exit 1; \
		$(TAG_AGE_FAULT_BENCH) +test=$$run +period_ns=0.889 +verilator+noassert > $(TAG_AGE_FAULT)/$${run}_noassert.log 2>&1; \
		echo "run $$run without assertions: $$(grep -m 1 -h 'BENCH' $(TAG_AGE_FAULT)/$${run}_noassert.log)"; \
		echo "run $$run without assertions: $$(grep -h '^tag age:' $(TAG_AGE_FAULT)/$${run}_noassert.log)"; \
		highest=$$(sed -n 's/^tag age: highest \([0-9]*\) .*/\1/p' $(TAG_AGE_FAULT)/$${run}_noassert.log); \
		[ -n "$$highest" ] && [ $$highest -gt 1023 ] || exit 1; \
		echo "run $$run: fails at the tag age assertion, as it must"; \
	done

# Resets of clk_cfg with cfg_req held high through them, a request raised at the first clk_cfg edge after a release,
# and scan shift at 100 MHz on both clocks, on release 2.0's RTL against the model's cases in tests/cases/reset_scan.
# The scan run is repeated from random power-up states, so that an assertion that fires before the first reset fails it.
RESET_SCAN = build/reset_scan
RESET_SCAN_RUNS = drain launch acked lowered scan_shift
RESET_SCAN_SEEDS = 1 2 3 4 5 6 7 8
RESET_SCAN_SOURCES = $(DESIGN_FILES) tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
	tests/reset_scan/snowcap_reset_scan_tb.sv
RESET_SCAN_FAULT = build/reset_scan_fault
RESET_SCAN_FAULT_SOURCES = $(patsubst rtl/snowcap_config_port.sv,$(RESET_SCAN_FAULT)/snowcap_config_port.sv,\
	$(patsubst rtl/snowcap_slice_loader.sv,$(RESET_SCAN_FAULT)/snowcap_slice_loader.sv,$(RESET_SCAN_SOURCES)))

# Build the bench in the folder $(1) from the sources $(2)
reset_scan_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	-j $(NUM_CORES) --top-module snowcap_reset_scan_tb -Mdir $(1)/verilator -o snowcap_reset_scan_tb $(2) > $(1)/build.log

# Run the bench of the folder $(1) with the arguments $(2) into the log $(3), keeping its exit status
reset_scan_run = $(1)/verilator/snowcap_reset_scan_tb $(2) > $(1)/$(3).log 2>&1; \
	echo "$$?" > $(1)/$(3).status; \
	echo "$(3): $$(grep -h '^run [a-z_]*: \(PASS\|FAIL\)\|Assertion failed' $(1)/$(3).log | head -n 1)"

.PHONY: reset-scan reset-scan-fault

# Every run must end in its PASS line with exit status 0, and no error or assertion may show in its log
reset-scan:
	mkdir -p $(RESET_SCAN)
	$(call reset_scan_build,$(RESET_SCAN),$(RESET_SCAN_SOURCES))
	for run in $(RESET_SCAN_RUNS); do \
		$(call reset_scan_run,$(RESET_SCAN),+test=$$run,$$run); \
		[ "$$(cat $(RESET_SCAN)/$$run.status)" = 0 ] && grep -q "^run $$run: PASS" $(RESET_SCAN)/$$run.log \
			&& ! grep -q "ERROR\|FAIL\|Assertion failed" $(RESET_SCAN)/$$run.log || exit 1; \
	done
	for seed in $(RESET_SCAN_SEEDS); do \
		$(call reset_scan_run,$(RESET_SCAN),+test=scan_shift +verilator+rand+reset+2 +verilator+seed+$$seed,scan_shift_seed$$seed); \
		[ "$$(cat $(RESET_SCAN)/scan_shift_seed$$seed.status)" = 0 ] \
			&& grep -q "^run scan_shift: PASS" $(RESET_SCAN)/scan_shift_seed$$seed.log \
			&& ! grep -q "ERROR\|FAIL\|Assertion failed" $(RESET_SCAN)/scan_shift_seed$$seed.log || exit 1; \
	done

# The same bench on the port and loader before their fixes. The three held-request runs must fail, and the scan run
# must stop at the tag age assertion after the shift has started. The run lowered passes on both.
reset-scan-fault:
	mkdir -p $(RESET_SCAN_FAULT)
	patch --fuzz=0 -p1 -o - rtl/snowcap_config_port.sv < tests/cases/reset_scan/held_request.patch \
		> $(RESET_SCAN_FAULT)/snowcap_config_port.sv
	patch --fuzz=0 -p1 -o - rtl/snowcap_slice_loader.sv < tests/cases/reset_scan/scan_tag_age.patch \
		> $(RESET_SCAN_FAULT)/snowcap_slice_loader.sv
	$(call reset_scan_build,$(RESET_SCAN_FAULT),$(RESET_SCAN_FAULT_SOURCES))
	for run in drain launch acked; do \
		$(call reset_scan_run,$(RESET_SCAN_FAULT),+test=$$run,$$run); \
		grep -q "^run $$run: FAIL" $(RESET_SCAN_FAULT)/$$run.log || exit 1; \
		echo "run $$run: fails, as it must"; \
	done
	$(call reset_scan_run,$(RESET_SCAN_FAULT),+test=scan_shift,scan_shift)
	sed -n '/^progress: scan shift/,$$p' $(RESET_SCAN_FAULT)/scan_shift.log \
		| grep -q "Assertion failed in .*u_slice_loader.g_tag_age"
	echo "run scan_shift: stops at the tag age assertion in the shift, as it must"
	for seed in $(RESET_SCAN_SEEDS); do \
		$(call reset_scan_run,$(RESET_SCAN_FAULT),+test=scan_shift +verilator+rand+reset+2 +verilator+seed+$$seed,scan_shift_seed$$seed); \
	done
	grep -l "^\[0\] %Error: .*Assertion failed in .*u_slice_loader.g_tag_age" $(RESET_SCAN_FAULT)/scan_shift_seed*.log
	echo "run scan_shift: stops at the tag age assertion at time zero from at least one random state, as it must"

# Regenerate the cases with the other vectors, so that vectors-check compares them too
.PHONY: reset-scan-vectors

vectors: reset-scan-vectors

reset-scan-vectors:
	$(PYTHON) tests/reset_scan/gen_reset_scan.py

# Release 2.0's synthesized netlist and both 1.125 GHz configurations' floorplan and placed databases against run
# r22's, and the same check on a list with one hash changed, which must fail
RELEASE_HASHES = tests/cases/release_2_2.md5

.PHONY: release-check release-check-fault

release-check:
	scripts/build_hashes $(RELEASE_HASHES)

release-check-fault:
	mkdir -p build/release_check
	awk '!changed && /^[0-9a-f]/ { $$1 = "00000000000000000000000000000000"; changed = 1 } 1' $(RELEASE_HASHES) \
		> build/release_check/changed.md5
	if scripts/build_hashes build/release_check/changed.md5 --only base/1_2_yosys.v; then \
		echo "release-check-fault: FAIL, a changed hash passed"; exit 1; fi
	echo "release-check-fault: a changed hash fails, as it must"

early: place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

TESTS = model lane-test bench gate-checks tag-age-fault reset-scan reset-scan-fault mutants fourstate

test: vectors-check $(TESTS)

# CI shares the cores out by phase. vectors-check rewrites sources that synthesis and the benches read, so it runs
# first and alone. Then release 2.0's tests and floorplan run beside the grade's tests, synthesis and floorplan, on
# NUM_CORES and FAST_CI_CORES threads. Then two lanes: release 2.0's global placement, the grade's, and the grade's
# placement checks on NUM_CORES threads; the derivative's floorplan and global placement on COMPACT_CORES, then the
# placement checks of both 1.125 GHz configurations and the comparison with run r22's databases.
.PHONY: ci-floorplan ci-test ci-global-place ci-place ci-early ci-release-start ci-grade-start ci-base-lane ci-compact-lane

CI_LOGS = build/ci
ci_cores = $(shell echo $$(( $(1) > 1 ? $(1) : 1 )))
CI_FLOW_CORES = $(call ci_cores,$(NUM_CORES) / 2)
CI_TEST_CORES = $(call ci_cores,$(NUM_CORES) - $(NUM_CORES) / 2)
CI_EARLY_CORES = $(call ci_cores,$(NUM_CORES) - 2)
FAST_CI_CORES ?= 7

# Run one step into its own log, and print the end of the log when the step fails
ci_step = start=$$(date +%s); echo "ci: $(1) started at $$(date -u +%T)"; \
	if $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
		echo "$(1) passed" >> $(CI_LOGS)/results; \
		echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "$(1) failed" >> $(CI_LOGS)/results; \
		echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s, the end of $(CI_LOGS)/$(1).log follows"; \
		tail -n 40 $(CI_LOGS)/$(1).log | sed "s|^|$(1): |"; \
		exit 1; \
	fi

# Wait until a step of the other lane has passed, and fail if it failed
ci_wait = until grep -q "^$(1) \(passed\|failed\)" $(CI_LOGS)/results 2>/dev/null; do sleep 5; done; \
	grep -q "^$(1) passed" $(CI_LOGS)/results

# Run two lanes at once, and fail when either fails
ci_lanes = $(MAKE) --no-print-directory $(1) & first=$$!; $(MAKE) --no-print-directory $(2); second=$$?; \
	wait $$first && [ $$second -eq 0 ]

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && date +%s > $(CI_LOGS)/start
	@$(call ci_step,vectors-check,vectors-check)
	@$(call ci_lanes,ci-release-start,ci-grade-start)
	@$(call ci_lanes,ci-base-lane,ci-compact-lane)
	@echo "ci: every step passed in $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s, logs in $(CI_LOGS)"
	@echo "ci: $$(grep -c passed $(CI_LOGS)/results) passed, 0 failed"

ci-release-start:
	@$(call ci_lanes,ci-floorplan,ci-test)

ci-grade-start:
	@$(call ci_lanes,ci-fast-floorplan,ci-fast-test)

ci-base-lane:
	@$(call ci_step,global-place,ci-global-place)
	@$(call ci_step,fast-global-place,ci-global-place FLOW_VARIANT=fast)
	@$(call ci_lanes,ci-fast-place,ci-fast-early)

ci-compact-lane:
	@$(call ci_step,compact-floorplan,floorplan FLOW_VARIANT=compact NUM_CORES=$(COMPACT_CORES))
	@$(call ci_step,compact-global-place,ci-global-place FLOW_VARIANT=compact NUM_CORES=$(COMPACT_CORES))
	@$(call ci_lanes,ci-compact-place,ci-compact-early)
	@$(call ci_wait,global-place)
	@$(call ci_lanes,ci-place,ci-early)
	@$(call ci_step,release-check,release-check)
	@$(call ci_step,release-check-fault,release-check-fault)

ci-floorplan:
	@$(call ci_step,floorplan,floorplan NUM_CORES=$(CI_FLOW_CORES))

ci-test:
	@for step in $(TESTS); do \
		$(call ci_step,$$step,$$step NUM_CORES=$(CI_TEST_CORES) SIGNOFF="$(SIGNOFF) -j $(CI_TEST_CORES)"); \
	done

ci-global-place:
	$(ORFS) 3_3_place_gp

ci-place:
	@$(call ci_step,place,-o floorplan place NUM_CORES=2)

ci-early:
	@$(call ci_step,early,-o place early NUM_CORES=$(call ci_cores,$(COMPACT_CORES) - 2))

# The compact derivative from base's synthesis, and the grade from its own
.PHONY: ci-compact-place ci-compact-early ci-fast-floorplan ci-fast-test ci-fast-place ci-fast-early

ci-compact-place:
	@$(call ci_step,compact-place,-o floorplan place FLOW_VARIANT=compact NUM_CORES=2)

ci-compact-early:
	@$(call ci_step,compact-early,-o place early FLOW_VARIANT=compact NUM_CORES=$(call ci_cores,$(COMPACT_CORES) - 2))

# The grade's tests: its lane bench, sign-off's bench, the gate checks and the four-state check on its RTL, and the
# check of its copies of the locked files
FAST_TESTS = lane-test bench gate-checks grade-copies grade-copies-faults fourstate

ci-fast-floorplan:
	@$(call ci_step,fast-floorplan,floorplan FLOW_VARIANT=fast NUM_CORES=$(call ci_cores,$(FAST_CI_CORES) / 2))

ci-fast-test:
	@cores=$(call ci_cores,$(FAST_CI_CORES) - $(FAST_CI_CORES) / 2); for step in $(FAST_TESTS); do \
		$(call ci_step,fast-$$step,$$step FLOW_VARIANT=fast NUM_CORES=$$cores SIGNOFF="signoff run signoff/snowcap_mrf_fast.toml -j $$cores"); \
	done

ci-fast-place:
	@$(call ci_step,fast-place,-o floorplan place FLOW_VARIANT=fast NUM_CORES=2)

ci-fast-early:
	@$(call ci_step,fast-early,-o place early FLOW_VARIANT=fast NUM_CORES=$(CI_EARLY_CORES))
