# lpm_stage: the walk stage partition. Settings shared with the front end
# are in flow/lib/partition.mk.
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = lpm_stage

# BANKS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export PARTITION_MACROS = fakeram_256x64

# OUTLINE
# The width gives 53% utilisation at placement: cells with scan flops, taps
# and banks over the core.
export DIE_AREA = 0 0 120.042 135.000
export CORE_AREA = 1.080 2.160 118.962 132.840

include $(PROJECT_ROOT)/flow/lib/partition.mk
