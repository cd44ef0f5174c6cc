# DESIGN
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW = $(PROJECT_ROOT)/flow/lpm_top
export PLATFORM = asap7
export DESIGN_NAME = lpm_top
export DESIGN_NICKNAME = lpm_top
export SDC_FILE = $(PROJECT_ROOT)/constraints/lpm_top.sdc

# The top's own RTL. The partitions' modules and everything below them stay
# out: synthesis reads them as black boxes from their Liberty views.
rtl_files = $(shell python3 $(PROJECT_ROOT)/scripts/rtl_files.py $(PROJECT_ROOT)/rtl $(1) 2>/dev/null)
TOP_RTL := $(call rtl_files,lpm_top)
PARTITION_RTL := $(filter-out %_pkg.sv,$(call rtl_files,lpm_stage) $(call rtl_files,lpm_fe))
export VERILOG_FILES = $(filter-out $(PARTITION_RTL),$(TOP_RTL))

# PARTITIONS
# Abstracts of lpm_fe and lpm_stage, one Liberty view per corner, each
# written in a session of its own
export TOP_VIEWS ?= $(PROJECT_ROOT)/build/flow/lpm_top/views
export ADDITIONAL_LEFS = $(TOP_VIEWS)/lpm_fe.lef $(TOP_VIEWS)/lpm_stage.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/lpm_fe_slow.lib $(TOP_VIEWS)/lpm_stage_slow.lib
export GDS_ALLOW_EMPTY = lpm_fe lpm_stage fake.*

# SYNTHESIS
# As in the partitions: slow corner, LVT first, no adder map, one ABC run on
# the flat top, clock gates from the enables
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export SYNTH_KEEP_REGISTERS = station_vld station_addr station_wdata
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# The die follows from the partitions' outlines (outline.tcl): one row above
# the south strip, margins at the west and east ends.
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(TOP_VIEWS)/lpm_fe.lef $(TOP_VIEWS)/lpm_stage.lef)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# PLACEMENT
# The top's cells sit in the south strip and the two margins; signals stay
# on M2 to M7, and M8 and M9 carry only the supply.
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
