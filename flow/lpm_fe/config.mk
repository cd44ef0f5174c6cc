# lpm_fe: the front-end partition. Settings shared with the stage are in
# flow/lib/partition.mk.
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = lpm_fe

# REISSUE FIFOS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export PARTITION_MACROS = fakeregfile_64x64

# OUTLINE
# The width gives 52% utilisation at placement: cells with scan flops, taps
# and FIFO macros over the core.
export DIE_AREA = 0 0 97.632 135.000
export CORE_AREA = 1.080 2.160 96.552 132.840

include $(PROJECT_ROOT)/flow/lib/partition.mk
