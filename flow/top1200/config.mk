# Top level layout settings, 1.2 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

# constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/cmb_top_1200mhz_func.sdc

# Load the SLVT cells, which synthesis puts on the critical cones and which
# have the footprint of their RVT and LVT twins.
export ASAP7_USE_VT = RVT LVT SLVT

# Time the partitions at the fast corner by a view whose scan inputs hold
# to their shift budget.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_TIMING)/cmb_bank_fast.lib

# constraints read again once the tree is built
export TOP_SDC_FILE = $(SDC_FILE)

# Build the clock tree from SLVT buffers. Every port budget counts from the
# mean clock arrival, and the 5% derates then cost each port path about a
# tenth of the insertion delay, which faster buffers shorten.
export CTS_ARGS += -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL

# Time the core inputs 25 ps later than their budgets in every stage. In grade
# run G14 flat timing took the inputs' reference 15.3 ps after the top's own,
# and sign-off's extraction read the fetch port's channel wires 8 ps slower
# than the flow's, so the margin of 10 ps left the fetch port register
# 4.3 ps short.
export TOP_INPUT_MARGIN = 25

# Clock the fetch port's output buffer head later before the repair that
# follows the tree.
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top1200/cts_finish.tcl
