# Bank partition level

bank_TOP = cmb_bank
bank_RTL = rtl/common/cmb_pkg.sv $(filter-out rtl/common/cmb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/bank/*.sv))
bank_SDC = constraints/cmb_bank_func.sdc
bank_PARAMETERS =
bank_VT = RVT LVT
bank_MACROS = fakeram_256x128 fakeram7_256x32
bank_CONFIG = flow/bank/config.mk

# Cells that synthesis and layout leave alone: the platform's small and
# congesting cells, flops without a scan twin, and clock gates other than the
# wrapper's.
bank_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Layout frees the delay cells HB1xp67 to HB4xp67 for hold repair, because a
# scan or port path that misses hold by 20 to 60 ps would otherwise take
# three or four plain buffers.
bank_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67* INVxp67* NAND2xp67* NOR2xp67* OAI31xp67* \
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
