Partition floorplans
====================

The two hardened partitions, ``lpm_stage`` (placed four times) and ``lpm_fe``,
are 135 um tall, share one row grid and one track grid, and are built by the
flow in ``flow/``: a setup file, a floorplan script, a grid script and the
shared procedures in ``flow/lib``. ``make place-stage`` and ``make place-fe``
run ORFS from synthesis to detailed placement, ``make measure-stage`` and
``make measure-fe`` print the figures below, and ``make image-stage`` and
``make image-fe`` write the pictures in ``doc/images``.

.. image:: images/lpm_stage_place.png
   :width: 45%
.. image:: images/lpm_fe_place.png
   :width: 36%

Outlines
--------

Utilisation counts placed cells, taps and macros over the core, as the
specification does, and is measured by ``scripts/utilization.tcl`` on the
placed database. The core sits 1.08 um inside the die at the west and east
and 2.16 um at the south and north. 2.16 um is a multiple of both the row
height (0.27 um) and the M4 pitch (0.048 um), so a macro placed on that grid
has its pins on M4 tracks and its origin on a row. The core is 484 rows tall.

Each width was sized from a placement and set again from the next, keeping
the core a whole number of sites wide. The figures count the flops as scan
flops (SDFHx1), since the flow swaps them after the floorplan.

.. list-table::
   :header-rows: 1

   * - block
     - die (um)
     - core (um)
     - cells
     - taps
     - macros
     - utilisation
     - target
   * - ``lpm_stage``
     - 120.042 x 135
     - 117.882 x 130.68
     - 2,476.0 um2
     - 94.7 um2
     - 5,617.9 um2 (8)
     - 53.2%
     - 53%
   * - ``lpm_fe``
     - 97.632 x 135
     - 95.472 x 130.68
     - 3,597.0 um2
     - 92.7 um2
     - 2,809.0 um2 (12)
     - 52.1%
     - 52%

The stage was first placed at 119.88 um (52.7% on an earlier RTL, without
scan) and the front end at 94.93 um (50.5%). Without scan flops the targets
fell at 116.59 um and 91.26 um; the swap to SDFHx1 (0.36 um2 against 0.29 um2)
added 1.8 and 3.7 points, which the present widths take back.

Stage
-----

The eight 256x64 banks (16.72 x 42 um, pins on the west edge on M4) stand in
a north row of banks 0 to 3 and a south row of banks 4 to 7, flush with the
core's lower edge and, in the north, 0.12 um below its upper edge (the
nearest position on the 2.16 um grid; the 2 um halo covers the rest). Each row
is two facing pairs: an MY bank with its pins east and an R0 bank with its
pins west, facing a gap. The middle two banks of a row abut back to back.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - orientation
     - banks (north, south)
   * - 1
     - 15.012
     - MY
     - 0, 4
   * - 2
     - 43.288
     - R0
     - 1, 5
   * - 3
     - 60.008
     - MY
     - 2, 6
   * - 4
     - 88.284
     - R0
     - 3, 7

The two pin gaps are 11.56 um wide, the west and east strips 15.0 um, and the
centre band between the rows 46.56 um (y = 44.16 to 90.72 um). The crossbar,
the arbiter and the four walkers are placed in the centre band and the gaps.
Rows within 2 um of a bank are cut (``MACRO_ROWS_HALO_X`` and ``_Y``).

The floorplan script finds the banks as the instances of ``fakeram_256x64``
and takes them in name order, so ``u_bank0`` to ``u_bank7`` land as above. The
columns follow from the core and the bank size, so a new width moves them.

Front end
---------

The twelve FIFO macros (8.36 x 28 um) stand in a south row for lanes 0 and 1
and a north row for lanes 2 and 3, since the lane bits rise from south to
north on the east edge. In a row, lane a's three macros and lane b's three
face each other across three channels:

    a0 MY | a1 R0  a2 MY | b0 R0  b1 MY | b2 R0

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - macro x, west to east
     - 6.102, 23.210, 31.570, 48.678, 57.038, 74.146
   * - south row y, north row y
     - 2.160, 103.680 (top 1.16 below the core, inside the halo)
   * - channels
     - 8.75
   * - macro-free east strip
     - 15.13
   * - centre band
     - 73.52 (y = 30.16 to 103.68)

The ingress buffers, the root table and the arbiter fill the centre band; the
key registers take the west edge.

Pins
----

Pins are placed by the floorplan script with ``place_pin`` and are fixed. All
positions lie on every other track of their layer, counted from the die
origin, so every partition of this height puts bit i at the same y. The ring
and the key ports are centred on their edge. The return bus takes the two
ends of its edge, the lower half from the bottom up and the upper half from
the top down.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pitch (um)
     - span (um)
   * - stage ``ring_in``, ``ring_out``; front end ``lane_out``
     - west, east; east
     - M4
     - 0.096
     - y = 35.244 to 99.660
   * - stage ``ret_out``, ``ret_in``; front end ``ret_in``
     - west, east; east
     - M6
     - 0.128, skipping the M6 straps
     - y = 2.192 to 54.416 and 80.784 to 132.112
   * - front end key ports with ``keyN_crd``, ``keyN_rdy`` (294)
     - west
     - M4
     - 0.096
     - y = 53.388 to 81.516
   * - ``clk``
     - south
     - M5
     -
     - middle of the edge (stage x = 60.012, front end x = 48.780)
   * - ``cfg_*`` (81)
     - south
     - M5
     - 0.096, skipping the M5 straps
     - west of ``clk``
   * - ``rst_n``, ``stage_id`` or ``fence_done``, scan
     - south
     - M5
     - 0.096
     - east of ``clk``

``ring_out[i]`` is at the y of ``ring_in[i]``, and ``ret_in[i]`` at the y of
``ret_out[i]``, so that abutting stages connect straight across a channel, and
the front end's east pins match a stage's west pins bit for bit. A pin on an
M6 strap's track could not leave the edge on M6, so each half of the return
bus needs about 52 um of edge rather than 43 um.

The return bus was first centred like the ring. Its registers then shared
the stage's west strip with the ring-in registers, the cells filled 90 to 92%
of the strip between 50 and 90 um up, and the first global route after the
clock tree ended with 14,370 overflows, every one within 13 um of the west
edge (run stage-grt-1). At the ends of the edge the return pins sit beside
the bank rows, the bus crosses the banks on M6 (the banks block M1 to M4),
and the ring-in registers have the band's part of the strip to themselves.

Boundary registers
------------------

Every path between partitions should start and end in a register within 15
um of the edge (Aoudad-LPM architecture, section 7). Placement alone put ring
registers up to 49 um in (run stage-place-1). The floorplan script therefore
finds the registers and clock gates behind each port, through up to three
combinational cells, and keeps them, with their port buffers, in inclusive
regions 13 um wide:

* stage: ring-in registers at the west edge and ring-out registers at the
  east edge, level with the centre band and 4 um beyond it (they connect to
  the lane logic); return registers and their clock gates at the west edge
  beside the bank rows, each half of the bus beside its pins;
* front end: lane-out registers at the east edge, level with the centre band;
  return registers at the east edge, full height; key, credit and ready
  registers at the west edge.

The flow's port buffers are made in the floorplan step for this
(``DONT_BUFFER_PORTS = 1``), because global placement keeps every cell that
is not a member out of a region, and buffers left outside doubled the wiring
across the strip's edge (run stage-place-4). The regions guide global
placement only and are removed after it (``flow/lib/release_regions.tcl``),
since the legaliser would keep repair buffers out of them.

``scripts/edge_registers.tcl`` measures the result: every boundary register
of either block lies within 13.7 um of its edge. The stage's return register
is the exception that the plan makes: it drives ``ret_out`` at the west edge
and captures ``ret_in`` from the east edge, up to 117 um away, so the path
from the next stage's return register ends that far inside this one.

Power grid
----------

``flow/lib/grid.tcl`` holds the strap dimensions, which the grid scripts and
the pin planner both read.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, VDD to VSS spacing, pitch, offset (um)
   * - M1, M2
     - rails on the rows
     - 0.018, pitch 0.54
   * - M5
     - vertical straps, over the macros too
     - 0.12, 0.072, 5.4, 0.3
   * - M6
     - horizontal straps, the partition's supply pins
     - 0.288, 0.096, 5.4, 0.513

Vias join M1 to M2, M2 to M5 and M5 to M6. The macros' supply bars are on M4
across the macro, and a macro grid joins them to the M5 straps above. Nothing
is routed above M6. At speed grade g125 the front end's M5 pairs stand at a
pitch of 2.7 um (Speed grade g125); its own drop there is 0.52% on VDD and
0.89% on VSS (run g125-route-1).

Measured at placement
---------------------

Slow corner (SS, 0.63 V, 100 C), ideal clocks, 27 ps setup and 8 ps hold
uncertainty, 5% derates and 10% on the macros, whose Liberty views are typical
only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lpm_stage``
     - ``lpm_fe``
   * - cells after synthesis (plan)
     - 13,351 (21,000)
     - 20,205 (19,000)
   * - flops, clock gates
     - 3,811, 29
     - 6,148, 131
   * - cells after placement, with port buffers and scan
     - 16,626
     - 22,497
   * - SLVT share of logic cells (limit 35%)
     - 9.1%
     - 3.4%
   * - setup WNS, TNS
     - +36.0 ps, 0
     - +83.8 ps, 0
   * - hold WNS (ideal clock)
     - +4.0 ps
     - -6.4 ps (a shift path)
   * - farthest boundary register from its edge
     - 13.7 um
     - 13.7 um
   * - global-route overflow at placement
     - 0
     - 0

The stage's worst path runs from a bank's read data through the read mux into
a walker's node register (803 ps). The arbiter's path into the bank address
pins arrives at 685 ps, 127 ps inside its one cycle. The front end's worst
path ends at ``u_port1.cand_rec[10]`` (750 ps), and its hold miss is a link
of the scan chain between neighbouring flops, which the hold repair after
the clock tree covers.
