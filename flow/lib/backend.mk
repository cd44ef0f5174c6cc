# BACK END OF THE PARTITIONS
# Included at the end of flow/lib/partition.mk: scan, corners, clock tree,
# timing repair, routing and fill. doc/backend.rst gives the figures.

# SCAN
# Flops swapped after the floorplan, chains stitched after global placement,
# unless config.mk names its own hooks (which must then do both). scan_en
# stays free in the flow SDC, so that hold repair also sees the shift paths.
ifeq ($(strip $(POST_FLOORPLAN_TCL)),)
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap_hook.tcl
endif
ifeq ($(strip $(POST_GLOBAL_PLACE_TCL)),)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch_hook.tcl
endif
export SCAN_EN_FREE = 1

# CORNERS
# Repair at SS and FF together. The macros have only a typical Liberty view,
# which is named at both corners. A view session (VIEW_CORNER set) loads its
# one corner through CORNER alone.
ifndef VIEW_CORNER
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Margins of the repairs beyond the constraints' uncertainty (ps). Hold: in
# the first full pass a 15 ps margin on placement estimates left 3.6 to
# 5.0 ps of hold slack once extracted (stage-route-1, fe-route-2), so the
# estimate overstates hold by about 10 ps; and flat timing reads a
# partition's hold 4 to 6 ps worse than the partition alone. Setup: the
# stage's return outputs missed by 2.1 ps at sign-off after +1.2 ps at the
# clock step, so repair aims 10 ps inside.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# CLOCK TREE
# LVT BUFx12f throughout, clock wires estimated on M5. The macros' clock pins
# are off the net while the tree is built and join the register tree after
# it. The hook then reads the SDC again with the tree built, so that the port
# budgets count from the registers' mean arrival, and repairs setup and hold.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)/clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)/clock.tcl
export BACKEND_SDC = $(SDC_FILE)
# At the 1.25 GHz grade sign-off holds port registers within 40 ps of the
# mean, and a port register more than 25 ps late after the tree has its
# clock buffer raised up the tree (backend::raise_late_port_registers).
# Release 1.1's grade keeps the tree it was built with.
export PORT_REGISTER_TARGET = $(if $(filter g125,$(SPEED_GRADE)),25)
# Hold repair after the tree may add buffers up to this share of the
# instances (the stock limit is 20). A data input that reaches cells
# directly gets a buffer: the first for one load, the second for several.
export BACKEND_MAX_BUFFER_PERCENT = 40
export BACKEND_PORT_BUFFER = BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Design repair aims 15% inside the slew and capacitance limits: in the
# front end's first route, a 115-load net that met 320 ps at global route
# reached 342 ps once routed (fe-route-1).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# ROUTING
# Signals on M2 to M6 (set in config.mk); ASAP7 has no antenna rules, so the
# stock repair after global and detailed routing finds nothing to do.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/route.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/route.tcl

# FILL AND GDS
# Filler cells only, of each threshold (a gap takes its neighbours'
# implant): decaps have M1 shapes that can break spacing to routed wires.
# The platform appends each further threshold's fillers and decaps, so the
# list is an override. The macros ship without layout.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fake.*
