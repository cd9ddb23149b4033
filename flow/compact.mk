# SNOWCAP-MRF compact derivative flow settings

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# 65% starting utilization of the netlist in a 3:2 die, with release 2.0's 2.16 um margin (doc/spec.rst, "Compact
# derivative")
export OUTLINE_CORE_AREA = 2.160 2.160 163.944 108.540
export OUTLINE_DIE_AREA = 0 0 166.104 110.700
export CHECK_UTILIZATION = 65
# The spine between the slice SRAM columns is 4 um wider than release 2.0's, for the window logic that the 8.6 um
# lower mid band no longer holds (trials compact_c1 and compact_c2, runs/compact_trials.rst).
export FLOORPLAN_SPINE = 26.0
export CHECK_SPINE = 24.0 28.0

# Placement
# The cells cover 64.6% of the rows that macros, halos, hold strips and mouths leave free at the floorplan, above the
# kit's default of 0.60, so the derivative sets its own target density.
export PLACE_DENSITY = 0.66
