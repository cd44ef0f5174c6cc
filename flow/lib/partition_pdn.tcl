# Power grid of a partition (PDN_TCL of flow/lib/partition.mk); the strap
# figures are in grid.tcl, which the pin planner reads too.
source [file join $::env(PROJECT_ROOT) flow lib grid.tcl]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on the rows, M5 and M6 straps over everything. The M6
# straps are the partition's supply pins, which the top's M7 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_args M5]
add_pdn_stripe -grid core -layer M6 {*}[strap_args M6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The banks' and FIFOs' VDD and VSS are M4 bars across the macro. The core
# grid's M5 straps, one or two pairs over an 8.4 um FIFO, set the front
# end's worst drop at its FIFOs (1.7%, run fe-route-2), so each macro gets
# its own M5 pairs at a third of the core pitch, which drop onto the bars
# and rise to the core's M6 straps. The macro grid has no halo: with one of
# 2 um the core's M5 straps stopped 2 um short of each macro, and the row
# rail at that edge reached no M5 strap over the 33 um of the stage's two
# middle banks (18.5 mV of drop, stage run r2).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(PARTITION_MACROS) \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
