# SNOWCAP-MRF 1.25 GHz grade flow settings

# Sources and constraints
# The grade's file list replaces the units that it pipelines again, and its constraints time clk_core at 800 ps.
DESIGN_LIST ?= design_fast.json
export FUNC_SDC = func_fast.sdc
export FLOW_SDC = flow_fast.sdc
export POWER_LIMITS = snowcap_mrf_fast.limits.toml

include $(dir $(DESIGN_CONFIG))config.mk
