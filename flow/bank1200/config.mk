# Bank partition layout settings, 1.2 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../bank/config.mk

# constraints of the grade
export SDC_FILE = $(PROJECT_DIR)/constraints/cmb_bank_1200mhz_func.sdc
export BANK_SDC_FILE = $(SDC_FILE)

# Load the SLVT cells, which synthesis puts on the critical cones and which
# have the footprint of their RVT and LVT twins.
export ASAP7_USE_VT = RVT LVT SLVT

# Build the clock tree from SLVT buffers. Every port budget counts from the
# mean clock arrival, and the 5% derates then cost each port path about a
# tenth of the insertion delay, which faster buffers shorten.
export CTS_ARGS += -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL
