# SETTINGS SHARED BY THE PARTITIONS
# Included by each partition's config.mk after its own design, macro and
# outline settings (DESIGN_NAME, SDC_FILE, ADDITIONAL_LEFS and _LIBS,
# PARTITION_MACROS, DIE_AREA, CORE_AREA), which stand beside its floorplan
# script in flow/BLOCK. Then the back end (flow/lib/backend.mk).

# DESIGN
export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export VERILOG_FILES = $(shell python3 $(PROJECT_ROOT)/scripts/rtl_files.py $(PROJECT_ROOT)/rtl $(DESIGN_NAME))
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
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
include $(PROJECT_ROOT)/flow/lib/grade.mk
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_PERIOD_PS)
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# 135 um tall like every partition; the core's lower edge sits on a
# multiple of both the row height and the M4 pitch. Each partition's
# floorplan script places its macros and pins; one grid script serves both,
# with the partition's macros named in PARTITION_MACROS.
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/lib/partition_pdn.tcl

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
