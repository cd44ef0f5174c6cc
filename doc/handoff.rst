Hand-off notes
==============

These notes go to the NPU top with the views of each level. They give the
partitions' port budgets, the pin plan, the bus table and the flat timing of
the whole coprocessor. Figures that come from placed databases are marked as
estimates. The routed figures replace them when the tables are generated
again from the routed levels.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the coprocessor flat in OpenSTA, one corner
and one mode per session. It reads the top's netlist and the netlists of
``lpm_fe`` and ``lpm_stage`` (one stage netlist serves all four instances),
links ``lpm_top`` and reads each level's SPEF onto its own nets: the top's
file first, then the front end's under ``u_fe`` and the stage's under each of
``u_stage0`` to ``u_stage3``. A net that crosses a boundary is then timed with
its wire in the top and its two ends in the partitions, so every path between
partitions is timed from register to register.

.. code-block:: sh

   make flat-timing CORNER=slow MODE=func                      # sign-off netlists and SPEF
   make flat-timing CORNER=fast MODE=shift FLAT_SOURCE=place   # placed databases, estimate
   make flat-timing-all                                        # both corners, both modes
   make flat-timing-bad                                        # must stop on bad input
   make bus-table                                              # the tables below

The slow corner reads the SS Liberty of all three threshold flavours and the
fast corner the FF Liberty. The two SRAM macros have one typical view, which
both corners read. With ``FLAT_SOURCE=signoff`` the netlists and SPEF come
from each level's sign-off run (``layout/final.v``, and ``parasitics/SS.spef``
or ``parasitics/FF.spef``) and the clocks are propagated. With
``FLAT_SOURCE=place`` they are written from the ``3_place.odb`` of each level
by ``scripts/flat_timing.place.tcl``, with the placer's estimated parasitics
(Steiner trees with the platform's average wire RC), and the clocks are
ideal. The placed netlists of the base variant hold no scan flops yet, so no
scan path is timed and the scan ports are in no group.

The constraints are the top's SDC with ``SIGNOFF_MODE`` set, as they stand,
with two differences that follow from timing flat:

* The top's 10% derate on the partitions' Liberty views matches no cell flat,
  because the partitions are netlists there. The SRAM macros inside them take
  the 10% that ``lpm_fe.sdc`` and ``lpm_stage.sdc`` give them instead.
* The partitions' port budgets do not apply. Each path across a boundary is
  timed whole, against the full period.

Each SPEF is read once, ahead of the SDC, because the SDC measures the mean
clock arrival on the built tree. This OpenSTA adds a second read of a SPEF to
the first (a stage net of 22.8 fF read twice gave 38.9 fF). We checked that
the SDC's port loads, set after the read, give the same paths as when they are
set before it.

.. list-table:: Path groups
   :header-rows: 1

   * - group
     - hops
     - paths
   * - ring
     - ``fe_s0``, ``s0_s1``, ``s1_s2``, ``s2_s3``
     - through the receiving partition's ``ring_in``
   * - return
     - ``s3_turn``, ``s3_s2``, ``s2_s1``, ``s1_s0``, ``s0_fe``
     - through the receiving partition's ``ret_in``; ``s3_turn`` is the
       U-turn from stage 3's ``ring_out`` to its own ``ret_in``
   * - key
     - ``port_fe``, ``fe_port``
     - from the key inputs; to ``key*_crd`` and ``key*_rdy``
   * - result
     - ``s3_top``, ``top_port``
     - stage 3's ``ring_out`` to the top's result registers; to ``res*``
   * - config
     - ``top_fe``, ``top_s0`` to ``top_s3``
     - through each partition's ``cfg_*``
   * - fence
     - ``fe_top``
     - through ``u_fe/fence_done``
   * - reset
     - ``top_fe``, ``top_s0`` to ``top_s3``
     - through each partition's ``rst_n``
   * - ahb
     - ``port_top``, ``top_port``
     - from the AHB inputs; to the AHB outputs
   * - all
     - ``worst``
     - every path

A hop is named by one partition pin per bit on the receiving side. The two
ends of a boundary net are one edge in OpenSTA's timing graph, so a second
``-through`` on the driving side would match no path. Every found path must
start and end where its hop says (a partition, the
top's own cells or a port). The script writes
``build/flat/SOURCE/flat_timing_CORNER_MODE.tsv`` (one row per hop and check)
and a report of each worst path beside it, and prints a summary. It exits
with 1 when a check cannot run: a file is missing, an instance is missing or
holds no netlist, a cell has no Liberty view, more than 0.5% of the drivers
have no parasitics, a hop matches no path or a report is empty. It exits with
2 when every group was timed and a slack is negative, and with 0 otherwise.
``make flat-timing-bad`` runs it on a missing stage SPEF and on a top netlist
whose ``u_stage3`` is renamed, and passes only if both stop with 1.

Partition budgets
-----------------

A budget is the share of the period outside the partition, as an input or
output delay from the mean clock arrival at the registers. Every minimum delay
is 0. Every partition port has a register at the partition's edge on both
sides, so each side keeps 45% of the period for its clock-to-output or setup
and its wire to the edge.

.. list-table:: ``lpm_fe``
   :header-rows: 1

   * - ports
     - direction
     - ``func``
     - ``shift``
   * - ``key*_vld``, ``key*_key``, ``key*_tag``, ``key*_tsel``, ``key*_af``
     - in
     - 400 ps
     - 5500 ps
   * - ``key*_crd``, ``key*_rdy``
     - out
     - 400 ps
     - 5500 ps
   * - ``ret_in``, ``cfg_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 489 ps (55%)
     - 5500 ps
   * - ``lane_out``, ``fence_done``, ``scan_out``
     - out
     - 489 ps (55%)
     - 5500 ps

.. list-table:: ``lpm_stage``
   :header-rows: 1

   * - ports
     - direction
     - ``func``
     - ``shift``
   * - ``ring_in``, ``ret_in``, ``cfg_*``, ``rst_n``, ``stage_id``,
       ``scan_en``, ``scan_in``
     - in
     - 489 ps (55%)
     - 5500 ps
   * - ``ring_out``, ``ret_out``, ``scan_out``
     - out
     - 489 ps (55%)
     - 5500 ps

The key budgets are the coprocessor's own west budgets, so the top adds
nothing between its key pins and the front end's. At the top, the key ports
have 400 ps in and out, the result lanes 445 ps out and the AHB-Lite port
1100 ps in and out on ``hclk``, as given in the timing constraints note.

Two budgets of 55% on one hop add up to 110% of the period, so the budgets
hold only while each side stays inside its 45%. Flat timing checks each hop
as a whole, and the bus table below gives its slack.

Pin plan
--------

The row is the front end and stages 0 to 3, west to east, all R0 and on one
y. Pins are placed by the floorplan scripts of each level, which find the
ports by name and the slots on the track grid.

* Stage (``flow/lpm_stage/floorplan.tcl``): ``ring_in`` on the west edge and
  ``ring_out`` on the east edge on M4, ``ret_out`` west and ``ret_in`` east on
  M6, each bus at every second track and centred on the edge. The west and
  east edges use the same slots, so ``ring_out[i]`` faces the next stage's
  ``ring_in[i]`` and ``ret_in[i]`` the next stage's ``ret_out[i]``. The M6
  slots skip the M6 straps. The south edge holds, on M5 and clear of the M5
  straps, the clock in the middle, the config bus west of it, and the reset,
  ``stage_id`` and scan east of it.
* Front end (``flow/lpm_fe/floorplan.tcl``): ``lane_out`` on M4 and
  ``ret_in`` on M6 on the east edge, in the slots of a stage's west edge. Both
  key ports are on the west edge on M4, port 0 south of port 1, each with its
  credit and ready pins beside it. The south edge is as in the stage, with
  ``fence_done`` instead of ``stage_id``.
* Top (``flow/lpm_top/floorplan.tcl``): each key pin on the west edge on M4,
  level with the front end's pin of the same name. The result lanes are on
  the east edge on M4, below the ring band, near the result registers. The
  south edge holds, on M5, the clock at the middle of the die, the AHB-Lite
  port with ``hclk`` and ``hresetn`` west of it, and ``rst_n``, ``scan_en``
  and the top's own chains east of it. Each partition's chain enters and
  leaves at top pins right below the partition's scan pins.

Boundary registers are confined by the same scripts: ring-in and return
registers within 13 um of a stage's west edge, ring-out registers within
13 um of its east edge, and the front end's lane-out and return registers
within 13 um of its east edge and its key registers within 13 um of its west
edge.

Bus table
---------

.. BEGIN GENERATED BY scripts/bus_table.py

The tables below are generated by ``scripts/bus_table.py`` from the flat
timing tables of ``scripts/flat_timing.tcl`` (slow func, slow shift, fast
func, fast shift; placement estimates, with ideal clocks) and from the
long-bus figures that ``scripts/bus_table.tcl`` measures on each level's
layout (layers planned, from the pins), with latencies from the
specification's latency table. Slack is in ps, and a station count is of
distinct registers. Every slack here is an estimate from placed databases, not
a routed figure.

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 18 14 14 12

   * - bus (bits)
     - top layers
     - stations (registers)
     - longest unrepeated wire
     - worst setup
     - worst hold
     - latency (cycles)
   * - Ring (4 x 168)
     - M4
     - front end lane_out 672; each stage ring_in 672; each stage ring_out 672
     - 36.1 um (each stage ring_in); 3 at most on a path
     - 585.1 (slow func, fe_s0)
     - 37.0 (fast func, s0_s1)
     - 1 a hop, 4 in all
   * - Return bus (4 x 168)
     - M4, M6
     - front end ret_in 672; each stage ret_in 672; each stage ret_out 672
     - 115.0 um (each stage ret_in); 2 at most on a path
     - 547.7 (slow func, s3_turn)
     - 38.9 (fast func, s0_fe)
     - 1 a hop, 5 in all
   * - Result lanes (4 x 29)
     - M4
     - top ring_out 96; top res 116
     - 28.7 um (top ring_out); 2 at most on a path
     - 241.4 (slow func, top_port)
     - 36.7 (fast func, s3_top)
     - 1 (stage 3 ring-out register to result register at the east edge)
   * - Key ports (2 x 145 in, 2 x 2 out)
     - M4
     - front end key_in 290; front end key_out 3
     - 17.8 um (front end key_in); 3 at most on a path
     - 183.4 (slow func, fe_port)
     - 5.6 (fast func, port_fe)
     - 1 (key at the west port to key input register)
   * - Config bus (81)
     - M5
     - top stations 80; front end cfg 35; each stage cfg 80
     - 397.2 um (top stations); 5 at most on a path
     - 28.8 (slow func, top_s3)
     - 51.5 (fast func, top_s0)
     - not in the latency table
   * - AHB-Lite (57 in, 34 out)
     - M5
     - top ahb_in 15
     - 14.3 um (top ahb_in); 2 at most on a path
     - 918.9 (slow func, top_port)
     - -4.0 (fast func, port_top)
     - not in the latency table

Flat timing by hop, worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 6 6 6 6 6 6 6

   * - group
     - hop
     - setup slow func
     - setup slow shift
     - setup fast func
     - setup fast shift
     - hold slow func
     - hold slow shift
     - hold fast func
     - hold fast shift
   * - ring
     - fe_s0
     - 585.1
     - 9696.2
     - 725.6
     - 9836.7
     - 87.3
     - 87.3
     - 37.7
     - 37.7
   * - ring
     - s0_s1
     - 628.4
     - 9739.5
     - 744.8
     - 9855.9
     - 85.4
     - 85.4
     - 37.0
     - 37.0
   * - ring
     - s1_s2
     - 628.4
     - 9739.5
     - 744.8
     - 9855.9
     - 85.4
     - 85.4
     - 37.0
     - 37.0
   * - ring
     - s2_s3
     - 628.4
     - 9739.5
     - 744.8
     - 9855.9
     - 85.4
     - 85.4
     - 37.0
     - 37.0
   * - return
     - s3_turn
     - 547.7
     - 9658.8
     - 693.4
     - 9804.5
     - 131.3
     - 131.3
     - 73.3
     - 73.3
   * - return
     - s3_s2
     - 557.0
     - 9668.1
     - 700.6
     - 9811.7
     - 138.7
     - 138.7
     - 77.1
     - 77.1
   * - return
     - s2_s1
     - 557.0
     - 9668.1
     - 700.6
     - 9811.7
     - 138.7
     - 138.7
     - 77.1
     - 77.1
   * - return
     - s1_s0
     - 557.0
     - 9668.1
     - 700.6
     - 9811.7
     - 138.7
     - 138.7
     - 77.1
     - 77.1
   * - return
     - s0_fe
     - 652.0
     - 9763.1
     - 758.5
     - 9869.6
     - 89.7
     - 89.7
     - 38.9
     - 38.9
   * - key
     - port_fe
     - 348.2
     - 4359.3
     - 407.3
     - 4418.4
     - 26.4
     - 26.4
     - 5.6
     - 5.6
   * - key
     - fe_port
     - 183.4
     - 4194.5
     - 314.7
     - 4325.8
     - 116.6
     - 116.6
     - 55.0
     - 55.0
   * - result
     - s3_top
     - 481.8
     - 9592.9
     - 669.3
     - 9780.4
     - 73.3
     - 73.3
     - 36.7
     - 36.7
   * - result
     - top_port
     - 241.4
     - 4297.5
     - 330.4
     - 4386.5
     - 84.8
     - 84.8
     - 39.4
     - 39.4
   * - config
     - top_fe
     - 614.4
     - 9725.5
     - 708.9
     - 9820.0
     - 142.6
     - 142.6
     - 87.2
     - 87.2
   * - config
     - top_s0
     - 487.1
     - 9598.2
     - 620.4
     - 9731.5
     - 104.0
     - 104.0
     - 51.5
     - 51.5
   * - config
     - top_s1
     - 275.3
     - 9386.4
     - 420.7
     - 9531.8
     - 137.7
     - 137.7
     - 68.1
     - 68.1
   * - config
     - top_s2
     - 111.5
     - 9222.6
     - 238.9
     - 9350.0
     - 176.9
     - 176.9
     - 96.9
     - 96.9
   * - config
     - top_s3
     - 28.8
     - 9139.9
     - 157.7
     - 9268.8
     - 242.1
     - 242.1
     - 145.7
     - 145.7
   * - fence
     - fe_top
     - 231.8
     - 9342.9
     - 481.4
     - 9592.5
     - 267.3
     - 267.3
     - 161.0
     - 161.0
   * - reset
     - top_fe
     - 620.8
     - 9731.9
     - 697.0
     - 9808.1
     - 185.8
     - 185.8
     - 122.0
     - 122.0
   * - reset
     - top_s0
     - 650.0
     - 9761.1
     - 731.5
     - 9842.6
     - 148.9
     - 148.9
     - 94.1
     - 94.1
   * - reset
     - top_s1
     - 590.3
     - 9701.4
     - 691.7
     - 9802.8
     - 194.6
     - 194.6
     - 126.0
     - 126.0
   * - reset
     - top_s2
     - 425.4
     - 9536.5
     - 568.8
     - 9679.9
     - 349.3
     - 349.3
     - 225.8
     - 225.8
   * - reset
     - top_s3
     - 322.5
     - 9433.6
     - 490.6
     - 9601.7
     - 446.3
     - 446.3
     - 289.5
     - 289.5
   * - ahb
     - port_top
     - 1063.7
     - 4163.8
     - 1193.1
     - 4293.1
     - 9.2
     - 9.2
     - -4.0
     - -4.0
   * - ahb
     - top_port
     - 918.9
     - 4018.9
     - 1119.8
     - 4219.8
     - 111.4
     - 111.4
     - 51.2
     - 51.2
   * - all
     - worst
     - 28.8
     - 4018.9
     - 157.7
     - 4219.8
     - 9.2
     - 9.2
     - -11.1
     - -11.1

Bus legs on each level's layout, each traced from its pins through repeaters
to the first other cell, with lengths summed pin to pin (Manhattan):

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 6 8 8 8 8 8

   * - level
     - bus
     - leg
     - pins
     - registers
     - longest path (um)
     - repeaters
     - longest span (um)
     - pin layers
   * - top
     - ring
     - channels
     - 2688
     - 0
     - 6.6
     - 0
     - 6.6
     - M4
   * - top
     - return
     - channels
     - 2688
     - 0
     - 6.6
     - 0
     - 6.6
     - M6
   * - top
     - return
     - turn
     - 672
     - 0
     - 19.9
     - 1
     - 19.9
     - M4,M6
   * - top
     - result
     - ring_out
     - 672
     - 96
     - 28.7
     - 0
     - 28.7
     - M4
   * - top
     - result
     - res
     - 116
     - 116
     - 55.8
     - 2
     - 19.6
     - M4
   * - top
     - key
     - key_in
     - 290
     - 0
     - 5.5
     - 1
     - 4.3
     - M4
   * - top
     - key
     - key_out
     - 4
     - 0
     - 4.8
     - 1
     - 3.7
     - M4
   * - top
     - config
     - stations
     - 405
     - 80
     - 402.6
     - 5
     - 397.2
     - M5
   * - top
     - ahb
     - ahb_in
     - 57
     - 15
     - 18.4
     - 2
     - 14.3
     - M5
   * - top
     - ahb
     - ahb_out
     - 34
     - 0
     - 10.4
     - 1
     - 8.7
     - M5
   * - front end
     - ring
     - lane_out
     - 672
     - 672
     - 36.8
     - 3
     - 27.5
     - M4
   * - front end
     - return
     - ret_in
     - 672
     - 672
     - 28.1
     - 1
     - 23.0
     - M6
   * - front end
     - key
     - key_in
     - 290
     - 290
     - 19.3
     - 1
     - 17.8
     - M4
   * - front end
     - key
     - key_out
     - 4
     - 3
     - 25.7
     - 3
     - 16.0
     - M4
   * - front end
     - config
     - cfg
     - 81
     - 35
     - 50.2
     - 1
     - 44.2
     - M5
   * - each stage
     - ring
     - ring_in
     - 672
     - 672
     - 40.6
     - 1
     - 36.1
     - M4
   * - each stage
     - ring
     - ring_out
     - 672
     - 672
     - 58.6
     - 2
     - 35.7
     - M4
   * - each stage
     - return
     - ret_in
     - 672
     - 672
     - 130.4
     - 2
     - 115.0
     - M6
   * - each stage
     - return
     - ret_out
     - 672
     - 672
     - 32.4
     - 2
     - 18.0
     - M6
   * - each stage
     - config
     - cfg
     - 81
     - 80
     - 82.8
     - 1
     - 64.3
     - M5

.. END GENERATED BY scripts/bus_table.py

Measured and planned
--------------------

Measured so far, on the placed databases of the three levels:

* flat timing at both corners and in both modes, with estimated parasitics
  and ideal clocks, so the hold figures, taken before the clock tree and
  hold repair, say little;
* the bus legs of each level (registers, repeaters, wire spans), from the
  placed cells and pins.

Planned only, until the levels are routed:

* the layers of the buses, which are the layers of their pins;
* routed slack, which needs the sign-off SPEF of each level.

The placed top holds one set of 80 config station registers for all five
partitions, where the RTL writes one station per partition, so the config
bus runs about 400 um from that set to stage 3. This hop has the least setup
slack of all groups at the slow corner.

``make bus-table`` reads the routed database of each level where one exists
and its placed database otherwise, and the flat timing tables of
``FLAT_SOURCE``.
