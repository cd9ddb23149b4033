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

.PHONY: synth floorplan place clean-flow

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

clean-flow:
	rm -rf $(WORK_HOME)
