# DESIGN
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW = $(PROJECT_ROOT)/flow/lpm_top
export PLATFORM = asap7
export DESIGN_NAME = lpm_top
export DESIGN_NICKNAME = lpm_top
export SDC_FILE = $(PROJECT_ROOT)/constraints/lpm_top.sdc

# The top's own RTL. The partitions' modules and everything below them stay
# out: synthesis reads them as black boxes from their Liberty views.
# The plain variants that release 1.2's tops start from, t13 and g125t, are
# laid out from the RTL of commit 904a8e1 (run top-reset-1), whose rtl
# folder scripts/rtl_tree.py extracts into the build folder; the functional
# ECO rounds after them bring the current RTL's change (flow/release.mk).
# Every other variant reads the working tree's rtl folder.
PLAIN_RTL_COMMITS := t13:904a8e1 g125t:904a8e1
plain_rtl_commit := $(word 2,$(subst :, ,$(filter $(FLOW_VARIANT):%,$(PLAIN_RTL_COMMITS))))
ifneq ($(plain_rtl_commit),)
RTL_ROOT := $(shell python3 $(PROJECT_ROOT)/scripts/rtl_tree.py $(plain_rtl_commit) \
  $(PROJECT_ROOT)/build/rtl/$(plain_rtl_commit))
ifeq ($(RTL_ROOT),)
$(error the rtl folder of commit $(plain_rtl_commit) for $(FLOW_VARIANT) could not be extracted)
endif
else
RTL_ROOT := $(PROJECT_ROOT)/rtl
endif
rtl_files = $(shell python3 $(PROJECT_ROOT)/scripts/rtl_files.py $(RTL_ROOT) $(1) 2>/dev/null)
TOP_RTL := $(call rtl_files,lpm_top)
PARTITION_RTL := $(filter-out %_pkg.sv,$(call rtl_files,lpm_stage) $(call rtl_files,lpm_fe))
export VERILOG_FILES = $(filter-out $(PARTITION_RTL),$(TOP_RTL))

# PARTITIONS
# Abstracts of lpm_fe and lpm_stage, one Liberty view per corner, each
# written in a session of its own, from TOP_VIEWS unless each partition
# variant's own folder is given (FE_VIEWS, STAGE_VIEWS), as make build-top
# and an ECO round of the top give them.
export TOP_VIEWS ?= $(PROJECT_ROOT)/build/flow/lpm_top/views
export FE_VIEWS ?= $(TOP_VIEWS)
export STAGE_VIEWS ?= $(TOP_VIEWS)
export ADDITIONAL_LEFS = $(FE_VIEWS)/lpm_fe.lef $(STAGE_VIEWS)/lpm_stage.lef
export ADDITIONAL_LIBS = $(FE_VIEWS)/lpm_fe_slow.lib $(STAGE_VIEWS)/lpm_stage_slow.lib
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
include $(PROJECT_ROOT)/flow/lib/grade.mk
export ABC_CLOCK_PERIOD_IN_PS = $(GRADE_PERIOD_PS)
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# The die follows from the partitions' outlines (outline.tcl): one row above
# the south strip, margins at the west and east ends.
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(FE_VIEWS)/lpm_fe.lef $(STAGE_VIEWS)/lpm_stage.lef)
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
# Ports are buffered after the tree, as in the partitions: with scan_en on
# every scan flop, the timing-driven placement's repair stopped on the port
# buffers (RSZ-2008, run t1).
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# The top's flops swapped after the floorplan (scan_swap.tcl) and stitched
# after global placement, one chain a clock (flow/lib/scan_stitch_hook.tcl).
# Chains 2 to 6 run through the partitions, wired in the RTL. scan_en stays
# free in the flow SDC, so that hold repair also sees the shift paths.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch_hook.tcl
export SCAN_EN_FREE = 1

# CORNERS
# Repair at SS and FF together, each with the partitions' view of its corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FE_VIEWS)/lpm_fe_slow.lib $(STAGE_VIEWS)/lpm_stage_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FE_VIEWS)/lpm_fe_fast.lib $(STAGE_VIEWS)/lpm_stage_fast.lib
export HOLD_SLACK_MARGIN = 15
# Slew and capacitance repaired with 15% to spare, as in the partitions: the
# estimate before routing left an INVx1 on a config-station wire at 320.9 ps
# against 320 on the extracted layout at SS (run t10).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# CLOCK TREE
# LVT BUFx12f, clock wires estimated on M5. The stock builder makes the
# trees of the top's registers with the partitions' clock pins off the net;
# clock.tcl then builds the spine to the partitions against their insertion
# delays, reads the SDC again with the trees built and repairs.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export BACKEND_SDC = $(SDC_FILE)
export BACKEND_MAX_BUFFER_PERCENT = 40
export BACKEND_PORT_BUFFER = BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# ROUTING
# Signals on M2 to M7 (above); figures at both corners after global route
# and on the extracted layout. M8 and M9 get their resistance before the
# final report's drop analysis.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/route.tcl

# FILL AND GDS
# Filler cells only, of each threshold, as in the partitions. The GDS takes
# the partitions' routed layout once both exist; before that it is written
# with the partitions empty.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# STAGE_PARTITION_VARIANT and FE_PARTITION_VARIANT name each partition's
# run where they differ, as for an ECO round of the top.
PARTITION_VARIANT ?= $(FLOW_VARIANT)
STAGE_PARTITION_VARIANT ?= $(PARTITION_VARIANT)
FE_PARTITION_VARIANT ?= $(PARTITION_VARIANT)
PARTITION_GDS := $(PROJECT_ROOT)/build/flow/lpm_fe/results/asap7/lpm_fe/$(FE_PARTITION_VARIANT)/6_final.gds \
  $(PROJECT_ROOT)/build/flow/lpm_stage/results/asap7/lpm_stage/$(STAGE_PARTITION_VARIANT)/6_final.gds
ifeq ($(words $(wildcard $(PARTITION_GDS))),2)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
endif
