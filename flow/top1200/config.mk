# Top level layout settings, 1.2 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

# constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/cmb_top_1200mhz_func.sdc

# Load the SLVT cells, which synthesis puts on the critical cones and which
# have the footprint of their RVT and LVT twins.
export ASAP7_USE_VT = RVT LVT SLVT
