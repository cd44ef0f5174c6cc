Hand-off notes
==============

These notes go to the NPU top with the views of each level. They give the
partitions' port budgets, the pin plan, the bus table and the flat timing of
the whole coprocessor. Every table and figure here comes from the routed and
signed-off databases of release 1.1 as its release run built them (run
release-1.1: stage r4, front end r5, top t12), unless it names another run.
The 1.25 GHz grade of release 1.2 has notes of its own (Hand-off notes,
speed grade g125).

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
the first (a stage net of 22.8 fF read twice gave 38.9 fF). The SDC's port
loads, set after the read, were checked to give the same paths as when they
are set before it.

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

On the final databases (run release-1.1: the sign-off netlists and
extraction of stage r4, front end r5 and top t12), every hop closes at SS and
FF in both modes. The least slack of each group, with its hop and corner,
from runs/release-1.1/flat_timing_*.tsv (byte for byte the tables of run
record-1.1, made on the same databases):

.. list-table:: Least slack by hop group, release-1.1 (SS and FF)
   :header-rows: 1

   * - hop group
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - ring
     - +280.1 ps (``fe_s0``, SS)
     - +36.6 ps (``fe_s0``, FF)
     - +9391.2 ps (``fe_s0``, SS)
     - +72.8 ps (``s0_s1``, FF)
   * - return
     - +291.0 ps (``s1_s0``, SS)
     - +37.0 ps (``s2_s1``, FF)
     - +9419.7 ps (``s1_s0``, SS)
     - +73.9 ps (``s2_s1``, FF)
   * - key
     - +121.7 ps (``port_fe``, SS)
     - +20.2 ps (``port_fe``, FF)
     - +4142.2 ps (``port_fe``, SS)
     - +27.6 ps (``port_fe``, FF)
   * - result
     - +187.3 ps (``top_port``, SS)
     - +10.8 ps (``s3_top``, FF)
     - +4234.0 ps (``top_port``, SS)
     - +76.0 ps (``s3_top``, FF)
   * - config
     - +183.0 ps (``top_s3``, SS)
     - +52.8 ps (``top_s1``, FF)
     - +9294.1 ps (``top_s3``, SS)
     - +66.0 ps (``top_s2``, FF)
   * - fence
     - +113.6 ps (``fe_top``, SS)
     - +122.4 ps (``fe_top``, FF)
     - +9224.7 ps (``fe_top``, SS)
     - +122.4 ps (``fe_top``, FF)
   * - reset
     - +116.3 ps (``top_s3``, SS)
     - +136.8 ps (``top_s1``, FF)
     - +9227.4 ps (``top_s3``, SS)
     - +136.8 ps (``top_s1``, FF)
   * - ahb
     - +936.2 ps (``port_top``, SS)
     - +20.8 ps (``port_top``, FF)
     - +4031.9 ps (``top_port``, SS)
     - +21.5 ps (``port_top``, FF)

The top's port path from ``scan_in[0]`` to ``trunk_cmd[34]``'s scan input,
outside every hop group, holds by +10.0 ps at FF in ``func`` in flat timing
(release 1.0: -3.3 ps) through the delay cell of the top's change list; the
flat session still takes the mean clock arrival over every register it sees,
before the top's own mean, against which the top's constraints and sign-off
time the port (Design review, Implementation review C12 and E3; the path as
timed in run record-1.1, runs/record-1.1/flat_scan_in.txt). The worst path
of the flat sessions lies inside the front end (hold +5.4 ps at FF, a FIFO
write into its register file; setup +24.9 ps at SS).

Partition budgets
-----------------

A budget is the share of the period outside the partition, as an input or
output delay from the mean clock arrival at the registers. Every partition
port has a register at the partition's edge on both sides, so each side
keeps 45% of the period for its clock-to-output or setup and its wire to the
edge. The minimum delays are 0, except on the ring and return hops: there an
input may count on 17.8 ps after the mean and an output must not leave
before 35.6 ps, in both modes (Timing constraints, Partition hops, where the
figures are derived from the routed views). The key ports take the
coprocessor's own 400 ps. In ``shift`` every budget is 55% of the 10 ns
shift period.

Two budgets of 55% on one hop add up to 110% of the period, so each side
must stay inside its 45%. The budgets are therefore judged on the flat
timing of the final databases: each hop is timed whole, from the register
in one level to the register in the other, and the least slack over both
corners of the hops through a port group is the margin that the budgets
leave it. ``make budget-table`` writes the tables below from the flat
timing tables of ``make flat-timing-all``; the run they come from is named
in them.

.. BEGIN GENERATED BY scripts/budget_table.py

Generated by ``scripts/budget_table.py`` from run release-1.1 (stage r4, front end r5, top t12, FLAT_SOURCE=signoff), tables runs/release-1.1/flat_timing_CORNER_MODE.tsv; do not edit by hand.

.. list-table:: ``lpm_fe``: budgets and the margin flat timing leaves
   :header-rows: 1

   * - ports
     - direction
     - max, ``func`` / ``shift`` (ps)
     - min (ps)
     - hops timed flat
     - least setup slack, ``func`` / ``shift`` (ps)
     - least hold slack, ``func`` / ``shift`` (ps)
   * - ``key*_vld``, ``key*_key``, ``key*_tag``, ``key*_tsel``, ``key*_af``
     - in
     - 400.0 / 5500
     - 0
     - port_fe
     - +121.7 / +4142.2
     - +20.2 / +27.6
   * - ``key*_crd``, ``key*_rdy``
     - out
     - 400.0 / 5500
     - 0
     - fe_port
     - +198.9 / +4200.7
     - +57.0 / +52.7
   * - ``lane_out``
     - out
     - 488.9 (55%) / 5500
     - -35.6
     - fe_s0
     - +280.1 / +9391.2
     - +36.6 / +85.7
   * - ``ret_in``
     - in
     - 488.9 (55%) / 5500
     - +17.8
     - s0_fe
     - +302.4 / +9434.8
     - +56.3 / +92.1
   * - ``cfg_*``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_fe
     - +228.0 / +9436.6
     - +118.7 / +118.7
   * - ``rst_n``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_fe
     - +208.8 / +9319.9
     - +219.5 / +219.5
   * - ``fence_done``
     - out
     - 488.9 (55%) / 5500
     - 0
     - fe_top
     - +113.6 / +9224.7
     - +122.4 / +122.4

.. list-table:: ``lpm_stage``: budgets and the margin flat timing leaves
   :header-rows: 1

   * - ports
     - direction
     - max, ``func`` / ``shift`` (ps)
     - min (ps)
     - hops timed flat
     - least setup slack, ``func`` / ``shift`` (ps)
     - least hold slack, ``func`` / ``shift`` (ps)
   * - ``ring_in``
     - in
     - 488.9 (55%) / 5500
     - +17.8
     - fe_s0, s0_s1, s1_s2, s2_s3
     - +280.1 / +9391.2
     - +36.6 / +72.8
   * - ``ring_out``
     - out
     - 488.9 (55%) / 5500
     - -35.6
     - s0_s1, s1_s2, s2_s3, s3_turn, s3_top
     - +336.2 / +9447.3
     - +10.8 / +72.8
   * - ``ret_in``
     - in
     - 488.9 (55%) / 5500
     - +17.8
     - s3_turn, s3_s2, s2_s1, s1_s0
     - +291.0 / +9419.7
     - +37.0 / +73.9
   * - ``ret_out``
     - out
     - 488.9 (55%) / 5500
     - -35.6
     - s3_s2, s2_s1, s1_s0, s0_fe
     - +291.0 / +9419.7
     - +37.0 / +73.9
   * - ``cfg_*``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +183.0 / +9294.1
     - +52.8 / +66.0
   * - ``rst_n``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +116.3 / +9227.4
     - +136.8 / +136.8

.. END GENERATED BY scripts/budget_table.py

The scan ports (``scan_en``, ``scan_in``, ``scan_out``) have 55% in both
modes too; they are in no hop group, since ``scan_en`` is held in each mode,
and the chains are checked by the chain flush of every level instead.

The key budgets are the coprocessor's own west budgets, so the top adds
nothing between its key pins and the front end's. At the top, the key ports
have 400 ps in and out, the result lanes 445 ps out and the AHB-Lite port
1100 ps in and out on ``hclk``, as given in Timing constraints, Port
budgets.

Pin plan
--------

The row is the front end and stages 0 to 3, west to east, all R0 and on one
y. Pins are placed by the floorplan scripts of each level, which find the
ports by name and the slots on the track grid.

* Stage (``flow/lpm_stage/floorplan.tcl``): ``ring_in`` on the west edge and
  ``ring_out`` on the east edge on M4, at every second track and centred on
  the edge; ``ret_out`` west and ``ret_in`` east on M6, at every second track
  at the two ends of the edge, beside the bank rows. The west and east edges
  use the same slots, so ``ring_out[i]`` faces the next stage's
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

``make pin-plan`` checks the plan on the partitions' LEF abstracts with
``scripts/pin_plan.py``: every hop bit must face its partner within half a
track of its layer, on its edge and layer. On the views of run r3
(closure-1), on those of r4 (closure-2), and on release 1.1's (front end r5,
stage r4; run release-1.1, runs/release-1.1/pin_plan.txt), all four hops
hold, 672 pairs each, with no offset; the
generated tables of every edge's pin groups (layer, count, pitch, order,
span) are in Pin plan tables. ``make check-pin-plan``
shows the check fail on a pin shifted by one track, half a track, a missing
pin, a wrong layer, a pin off its edge and on unreadable files.

Boundary registers are confined by the same scripts: ring-in and return
registers within 13 um of a stage's west edge, ring-out registers within
13 um of its east edge, and the front end's lane-out and return registers
within 13 um of its east edge and its key registers within 13 um of its west
edge.

Bus table
---------

.. BEGIN GENERATED BY scripts/bus_table.py

Generated by ``scripts/bus_table.py`` (``make bus-table STAGE_VARIANT=r4
FE_VARIANT=r5 TOP_VARIANT=t12 FLAT_SOURCE=signoff``); do not edit by hand.

Layout figures: ``scripts/bus_table.tcl`` on the front end's variant r5
(``build/flow/lpm_fe/results/asap7/lpm_fe/r5/6_final.odb``), the stage's
variant r4 (``build/flow/lpm_stage/results/asap7/lpm_stage/r4/6_final.odb``)
and the top's variant t12
(``build/flow/lpm_top/results/asap7/lpm_top/t12/6_final.odb``), from the
routed wires of each net.

Flat timing: ``scripts/flat_timing.tcl``, FLAT_SOURCE=signoff, extracted
parasitics, propagated clocks, at the slow (SS) and fast (FF) corners in the
func and shift modes, tables ``build/flat/signoff/flat_timing_slow_func.tsv``
(2026-12-25 19:00), ``build/flat/signoff/flat_timing_slow_shift.tsv``
(2026-12-25 19:01), ``build/flat/signoff/flat_timing_fast_func.tsv``
(2026-12-25 19:02), ``build/flat/signoff/flat_timing_fast_shift.tsv``
(2026-12-25 19:03), on the netlists ``build/signoff/lpm_top/layout/final.v``,
``build/signoff/lpm_fe/layout/final.v``,
``build/signoff/lpm_stage/layout/final.v``, exported by the sign-off from
``build/flow/lpm_top/results/asap7/lpm_top/t12/6_final.odb``,
``build/flow/lpm_fe/results/asap7/lpm_fe/r5/6_final.odb``,
``build/flow/lpm_stage/results/asap7/lpm_stage/r4/6_final.odb``.

Places are in um in the top's coordinates, the partition instance's origin
plus the place in the partition, and give the range of the registers' centres.
A hop's path runs from the launching register through the partition's
repeaters, the top's wire and repeaters and the other partition's repeaters to
the capturing register; a boundary net counts as one wire across the levels.
Layers are those that carry at least 1% of the hop's routed wire, longest
first. The longest unrepeated wire is a whole routed net, all its branches.
Slack in ps is the worst of the func and shift modes, marked where shift is
worse. Cycles count the registers passed: 1 from a launching register or port
to a capturing register, 0 from a register to a port.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 16 6 6 6 6 10

   * - hop
     - routed layers
     - stations (registers) and places
     - longest unrepeated wire; buffers
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - cycles
   * - Ring, front end to stage 0
     - M4, M3, M2, M5, M6 (in the top M4)
     - launch 672 u_fe/u_arb.lane_out[] (668), u_fe/u_arb.issue_vld[] (4) at x 87.9 to 99.0, y 49.3 to 112.7; capture 668 u_stage0/ring_r[] (360), u_stage0/g_lane[].lane_nibbles[] (256) and 2 other groups at x 110.0 to 121.2, y 54.4 to 108.7
     - 64.3 um, net u_side0.issue_vld in u_fe, 2 sinks; 5 to 9 buffers a path, BUFx2_R 2609, BUFx2_L 1360
     - 280.1
     - 555.7
     - 79.2
     - 36.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 0 to 1
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage0/ring_out[] (672) at x 214.4 to 224.7, y 54.7 to 108.7; capture 668 u_stage1/ring_r[] (360), u_stage1/g_lane[].lane_nibbles[] (256) and 2 other groups at x 236.2 to 247.3, y 54.4 to 108.7
     - 35.9 um, net ring_in[667] in u_stage1, 1 sink; 5 to 11 buffers a path, BUFx2_R 2622, BUFx2_L 1352
     - 398.7
     - 603.2
     - 94.3
     - 42.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 1 to 2
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage1/ring_out[] (672) at x 340.5 to 350.9, y 54.7 to 108.7; capture 668 u_stage2/ring_r[] (360), u_stage2/g_lane[].lane_nibbles[] (256) and 2 other groups at x 362.3 to 373.5, y 54.4 to 108.7
     - 35.9 um, net ring_in[667] in u_stage2, 1 sink; 5 to 11 buffers a path, BUFx2_R 2622, BUFx2_L 1352
     - 362.3
     - 593.0
     - 131.6
     - 53.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 2 to 3
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage2/ring_out[] (672) at x 466.6 to 477.0, y 54.7 to 108.7; capture 668 u_stage3/ring_r[] (360), u_stage3/g_lane[].lane_nibbles[] (256) and 2 other groups at x 488.5 to 499.6, y 54.4 to 108.7
     - 35.9 um, net ring_in[667] in u_stage3, 1 sink; 5 to 11 buffers a path, BUFx2_R 2622, BUFx2_L 1352
     - 363.3
     - 593.5
     - 136.0
     - 54.5
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Turn, stage 3 ring-out to return
     - M6, M4, M5, M2, M3, M7 (in the top M5, M3, M7, M4, M6, M2)
     - launch 672 u_stage3/ring_out[] (672) at x 592.8 to 603.2, y 54.7 to 108.7; capture 668 u_stage3/ret_out[] (668) at x 488.9 to 498.6, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage3, 1 sink; 3 to 9 buffers a path, BUFx2_R 1068, INVx1_R 676
     - 336.2
     - 541.1
     - 129.8
     - 66.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 3 to 2
     - M6, M2, M4, M5, M3 (in the top M6)
     - launch 672 u_stage3/ret_out[] (672) at x 488.9 to 498.6, y 16.6 to 146.2; capture 668 u_stage2/ret_out[] (668) at x 362.7 to 372.5, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage2, 1 sink; 3 to 8 buffers a path, BUFx2_R 866, INVx1_R 676
     - 333.1
     - 554.4
     - 68.0
     - 37.7
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 2 to 1
     - M6, M2, M4, M5, M3 (in the top M6)
     - launch 672 u_stage2/ret_out[] (672) at x 362.7 to 372.5, y 16.6 to 146.2; capture 668 u_stage1/ret_out[] (668) at x 236.6 to 246.3, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage1, 1 sink; 3 to 8 buffers a path, BUFx2_R 866, INVx1_R 676
     - 328.7
     - 553.5
     - 67.0
     - 37.0
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 1 to 0
     - M6, M2, M4, M5, M3 (in the top M6)
     - launch 672 u_stage1/ret_out[] (672) at x 236.6 to 246.3, y 16.6 to 146.2; capture 668 u_stage0/ret_out[] (668) at x 110.5 to 120.2, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage0, 1 sink; 3 to 8 buffers a path, BUFx2_R 866, INVx1_R 676
     - 291.0
     - 542.3
     - 103.8
     - 47.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 0 to front end
     - M3, M6, M5, M4, M2 (in the top M6)
     - launch 672 u_stage0/ret_out[] (672) at x 110.5 to 120.2, y 16.6 to 146.2; capture 668 u_fe/u_side0.push_rec[] (142), u_fe/u_side1.push_rec[] (142) and 6 other groups at x 88.5 to 100.0, y 19.0 to 144.8
     - 78.6 um, net net1751 in u_stage0, 1 sink; 4 to 10 buffers a path, BUFx2_R 1964, BUFx2_L 1352
     - 302.4
     - 574.1
     - 139.7
     - 56.3
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Key ports, in
     - M3, M4, M2, M5, M6 (in the top M2, M4, M3)
     - launch at the ports; capture 288 u_fe/u_port0.in_q[] (144), u_fe/u_port1.in_q[] (144) at x 6.6 to 17.1, y 60.9 to 106.2
     - 21.5 um, net net1224 in u_fe, 2 sinks; 3 to 7 buffers a path, BUFx2_R 1175, BUFx2_L 584
     - 121.7
     - 289.2
     - 76.6
     - 20.2
     - 1 (4 of 292 paths end at logic or a clock gate, not counted); specification 1
   * - Key credits and ready, out
     - M4, M3, M2, M5 (in the top M2, M4, M3)
     - launch 3 u_fe/u_port0.key_crd (1), u_fe/u_port1.key_rdy (1) and 1 other group at x 12.3 to 18.1, y 70.0 to 78.4; capture at the ports
     - 33.2 um, net net1902 in u_fe, 9 sinks; 3 to 4 buffers a path, BUFx2_L 9, INVx1_R 2
     - 198.9
     - 313.3
     - 106.8
     - 52.7 (shift)
     - 0
   * - Result lanes, stage 3 to result registers
     - M3, M4, M5, M2, M6 (in the top M3, M5, M4, M2, M6, M7)
     - launch 144 u_stage3/ring_out[] (144) at x 593.3 to 603.2, y 54.7 to 100.0; capture 96 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) at x 609.1 to 611.8, y 27.7 to 78.4
     - 71.3 um, net ring_out[510] in u_stage3, 1 sink; 2 to 6 buffers a path, BUFx2_R 389, INVx1_R 252
     - 379.9
     - 629.8
     - 46.7
     - 10.8
     - 1 (156 of 252 paths end at logic or a clock gate, not counted); specification 1
   * - Result lanes, registers to east port
     - M3, M2, M5, M4 (in the top M3, M2, M5, M4)
     - launch 116 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) and 2 other groups at x 579.4 to 612.1, y 12.6 to 78.4; capture at the ports
     - 142.4 um, net net1385 in the top, 2 sinks; 2 to 3 buffers a path, INVx1_R 116, BUFx2_L 116
     - 187.3
     - 287.9
     - 96.5
     - 53.5
     - 0
   * - Config trunk to stations
     - M4, M2, M6, M3 (in the top M4, M2, M6, M3)
     - launch 79 trunk_cmd[] (79) at x 269.1 to 349.5, y 5.3 to 11.7; capture 400 station_wdata[] (320), station_addr[] (75) and 1 other group at x 80.2 to 475.7, y 7.7 to 12.6
     - 227.6 um, net trunk_cmd[58] in the top, 4 sinks; 1 to 4 buffers a path, INVx3_R 380, BUFx2_L 135
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - 1 (5 of 400 paths end at logic or a clock gate, not counted)
   * - Config station to front end
     - M4, M3, M2, M5, M6 (in the top M4, M2, M6, M3, M5)
     - launch 35 station_wdata[] (28), station_addr[] (6) and 1 other group at x 80.2 to 145.2, y 9.9 to 12.6; capture 34 u_fe/cfg_root_q[] (28), u_fe/cfg_entry_q[] (4) and 1 other group at x 47.3 to 60.5, y 56.3 to 64.6
     - 86.0 um, net net906 in u_fe, 2 sinks; 3 to 4 buffers a path, BUFx2_R 70, INVx1_R 36
     - 228.0
     - 535.4
     - 248.3
     - 118.7
     - 1 (2 of 36 paths end at logic or a clock gate, not counted)
   * - Config station to stage 0
     - M3, M4, M2, M5, M6 (in the top M4, M2, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 160.4 to 184.9, y 7.7 to 12.0; capture 79 u_stage0/cfg_wdata_q[] (64), u_stage0/cfg_addr_q[] (15) at x 146.4 to 192.3, y 17.1 to 75.2
     - 93.3 um, net cfg_wdata[34] in u_stage0, 1 sink; 3 to 6 buffers a path, BUFx2_R 248, INVx1_R 81
     - 360.1
     - 604.1
     - 152.6
     - 66.7
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 1
     - M3, M4, M2, M5, M6 (in the top M4, M3, M2, M5)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 277.6 to 295.8, y 9.0 to 12.0; capture 79 u_stage1/cfg_wdata_q[] (64), u_stage1/cfg_addr_q[] (15) at x 272.5 to 318.5, y 17.1 to 75.2
     - 88.0 um, net cfg_wdata[34] in u_stage1, 1 sink; 3 to 6 buffers a path, BUFx2_R 248, INVx1_R 81
     - 373.7
     - 591.2
     - 97.6
     - 52.8
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 2
     - M3, M4, M2, M5, M6 (in the top M2, M4, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 390.2 to 419.8, y 9.0 to 12.0; capture 79 u_stage2/cfg_wdata_q[] (64), u_stage2/cfg_addr_q[] (15) at x 398.7 to 444.6, y 17.1 to 75.2
     - 90.3 um, net cfg_wdata[34] in u_stage2, 1 sink; 3 to 6 buffers a path, BUFx2_R 248, INVx1_R 81
     - 384.9
     - 610.0
     - 123.0
     - 65.9
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 3
     - M2, M4, M3, M5, M6 (in the top M2, M4, M3, M6, M5)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 436.2 to 475.7, y 10.1 to 12.3; capture 79 u_stage3/cfg_wdata_q[] (64), u_stage3/cfg_addr_q[] (15) at x 524.8 to 570.8, y 17.1 to 75.2
     - 125.7 um, net cfg_wdata[34] in u_stage3, 1 sink; 3 to 7 buffers a path, BUFx2_R 248, BUFx2_L 96
     - 183.0
     - 521.9
     - 281.1
     - 139.6
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, in
     - M4, M3, M2, M5, M6 (in the top M4, M3, M2, M5, M6)
     - launch at the ports; capture 15 u_ahb.data_address[] (14), u_ahb.data_write (1) at x 295.6 to 309.7, y 0.9 to 2.8
     - 21.0 um, net net1070 in the top, 3 sinks; 1 to 4 buffers a path, BUFx2_R 207, BUFx12f_L 130
     - 936.2
     - 1129.4
     - 46.9
     - 20.8
     - 1 (123 of 138 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, out
     - M4, M3, M5, M2 (in the top M4, M3, M5, M2)
     - launch at logic; capture at the ports
     - 19.5 um, net net897 in the top, 1 sink; 0 to 1 buffers a path, BUFx2_L 11
     - 939.7
     - 1118.1
     - 131.0
     - 61.1
     - through logic (34 of 34 paths end at logic or a clock gate, not counted)

Latency, with the cycles measured on the layout for each bus hop and the
specification's for the rest (Aoudad-LPM specification, Latency):

* Walk pass, lane-out register to front-end return register: ring hops 4 + 4 x
  3 in the stages + turn and return hops 5 = 21 cycles, against the
  specification's 21 and its bound of 28: met.
* IPv4 key at the west port to result at the east port, two passes: key port 1
  + key register to lane-out 2 + 2 x lane-out to stage 3 ring-out 16 + turn
  and return 5 + reissue 2 + result register 1 + result port 0 = 43 cycles,
  against the specification's 43 and its bound of 60: met.

Routed wire of each hop by layer, in um, over the distinct nets of its paths
in all levels (a net on two hops counts in both: stage 3's ring-out nets in
the top feed both the turn and the result registers); unused are the hop's
pins that reach no cell:

.. list-table::
   :header-rows: 1
   :widths: 16 4 5 5 5 5 5 5 4

   * - hop
     - bits
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - unused
   * - Ring, front end to stage 0
     - 672
     - 5194
     - 8037
     - 10171
     - 1479
     - 649
     -
     - 0
   * - Ring, stage 0 to 1
     - 672
     - 5462
     - 5501
     - 9802
     - 233
     - 11
     -
     - 0
   * - Ring, stage 1 to 2
     - 672
     - 5462
     - 5501
     - 9802
     - 233
     - 11
     -
     - 0
   * - Ring, stage 2 to 3
     - 672
     - 5462
     - 5501
     - 9802
     - 233
     - 11
     -
     - 0
   * - Turn, stage 3 ring-out to return
     - 672
     - 15017
     - 13884
     - 17048
     - 16665
     - 53065
     - 3689
     - 0
   * - Return, stage 3 to 2
     - 672
     - 14637
     - 10942
     - 14567
     - 13127
     - 58995
     -
     - 0
   * - Return, stage 2 to 1
     - 672
     - 14637
     - 10942
     - 14567
     - 13127
     - 58995
     -
     - 0
   * - Return, stage 1 to 0
     - 672
     - 14637
     - 10942
     - 14567
     - 13127
     - 58995
     -
     - 0
   * - Return, stage 0 to front end
     - 672
     - 4552
     - 8736
     - 4604
     - 5053
     - 8607
     -
     - 0
   * - Key ports, in
     - 290
     - 1698
     - 3237
     - 2837
     - 580
     - 225
     -
     - 0
   * - Key credits and ready, out
     - 4
     - 35
     - 37
     - 42
     - 1
     - 1
     -
     - 0
   * - Result lanes, stage 3 to result registers
     - 144
     - 1011
     - 4503
     - 1205
     - 1042
     - 240
     - 73
     - 528
   * - Result lanes, registers to east port
     - 116
     - 603
     - 2252
     - 104
     - 357
     -
     -
     - 0
   * - Config trunk to stations
     - 400
     - 10161
     - 1329
     - 10277
     - 173
     - 4770
     - 0
     - 0
   * - Config station to front end
     - 35
     - 1139
     - 1206
     - 1965
     - 703
     - 186
     -
     - 46
   * - Config station to stage 0
     - 80
     - 944
     - 1840
     - 1513
     - 801
     - 333
     - 0
     - 1
   * - Config station to stage 1
     - 80
     - 791
     - 1826
     - 1430
     - 779
     - 269
     -
     - 1
   * - Config station to stage 2
     - 80
     - 894
     - 1823
     - 1445
     - 772
     - 272
     -
     - 1
   * - Config station to stage 3
     - 80
     - 4479
     - 2046
     - 4410
     - 838
     - 446
     -
     - 1
   * - AHB-Lite, in
     - 56
     - 288
     - 402
     - 519
     - 123
     - 15
     -
     - 1
   * - AHB-Lite, out
     - 34
     - 8
     - 51
     - 92
     - 33
     - 1
     -
     - 0

.. END GENERATED BY scripts/bus_table.py

Measured and planned
--------------------

The flat timing and bus tables above come from the routed databases and the
sign-off extraction of the runs they name. The budgets of the ring and
return hops are checked hop by hop there; the remaining margin of each
budget is the hop's slack in the bus table.
