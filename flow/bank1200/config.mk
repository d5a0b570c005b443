# Bank partition layout settings, 1.2 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../bank/config.mk

# constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/cmb_bank_1200mhz_func.sdc
export BANK_SDC_FILE = $(SDC_FILE)

# Load the SLVT cells, which synthesis puts on the critical cones and which
# have the footprint of their RVT and LVT twins.
export ASAP7_USE_VT = RVT LVT SLVT
