# DESIGN
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = asap7
export DESIGN_NAME = lpm_fe
export DESIGN_NICKNAME = lpm_fe
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/scripts/rtl_files.py $(PROJECT_ROOT)/rtl lpm_fe)
export SDC_FILE = $(PROJECT_ROOT)/constraints/lpm_fe.sdc

# REISSUE FIFOS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Slow corner libraries, three thresholds with LVT first (flops and clock
# buffers), no adder map and a single ABC run on the flat netlist.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# 135 um tall like every partition. The width gives 52% utilisation at
# placement: cells with scan flops, taps and FIFO macros over the core.
# The core's lower edge sits on a multiple of both the row height and
# the M4 pitch.
export DIE_AREA = 0 0 97.632 135.000
export CORE_AREA = 1.080 2.160 96.552 132.840
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/lpm_fe/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/lpm_fe/pdn.tcl

# SCAN
# Flops become their scan twins once the floorplan exists; chains are
# stitched after global placement (doc/scan.rst).
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap_hook.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/global_place_hook.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# BACK END
include $(PROJECT_ROOT)/flow/lib/backend.mk
