# SNOWCAP-MRF compact derivative flow settings

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# 65% starting utilization of the netlist in a 3:2 die, with release 2.0's 2.16 um margin (doc/spec.rst, "Compact
# derivative")
export OUTLINE_CORE_AREA = 2.160 2.160 163.944 108.540
export OUTLINE_DIE_AREA = 0 0 166.104 110.700
export CHECK_UTILIZATION = 65
export CHECK_SPINE = 18.0 26.0

# Placement
# The cells cover about 62% of the rows that macros, halos, hold strips and half of each mouth leave free, above the
# kit's default of 0.60, so the derivative sets its own target density.
export PLACE_DENSITY = 0.66
