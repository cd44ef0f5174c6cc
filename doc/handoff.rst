Hand-off notes
==============

These notes go to the NPU top with the views of each level (``make
handoff``, in ``build/handoff``). They give the partitions' port budgets,
the pin plan, the bus table and the flat timing of the whole coprocessor.
Every table and figure here comes from the routed and signed-off databases
of stage r4, front end r5 (release 1.1's partitions, rebuilt with their
recorded hashes and signed off again in runs top-reset-1 and hreadyout-1)
and top t15 (the mended top: t13 by the plain flow, t14 by an ECO round on
it, t15 by the functional round on t14 that holds ``ahb_hreadyout`` high in
reset; its sign-off with ``--record`` in run hreadyout-1), unless it names
another run; the views and tables were made from them in run
g1125-handoff-2 (runs/g1125-handoff-2/). Release 1.1
itself (commit 2ba1398) has the same partitions and top t12 (run
release-1.1); a figure of t12 given here for comparison is named as
release 1.1's. The 1.25 GHz grade of release 1.2 has notes of its own
(Hand-off notes, speed grade g125).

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

On the present databases (the sign-off netlists and extraction of stage
r4, front end r5 and top t15), every hop closes at SS and FF in both modes.
The least slack of each group, with its hop and corner, from
runs/g1125-handoff-2/flat_timing_*.tsv (the tables of the own checks of run
hreadyout-1, copied; ``least_slack.py`` in runs/g125-route-2/handoff/ reads
them):

.. list-table:: Least slack by hop group, g1125-handoff-2 (SS and FF)
   :header-rows: 1

   * - hop group
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - ring
     - +266.5 ps (``fe_s0``, SS)
     - +44.9 ps (``fe_s0``, FF)
     - +9377.6 ps (``fe_s0``, SS)
     - +75.7 ps (``s0_s1``, FF)
   * - return
     - +294.5 ps (``s1_s0``, SS)
     - +36.9 ps (``s3_s2``, FF)
     - +9423.2 ps (``s1_s0``, SS)
     - +73.5 ps (``s3_s2``, FF)
   * - key
     - +129.9 ps (``port_fe``, SS)
     - +13.3 ps (``port_fe``, FF)
     - +4144.6 ps (``port_fe``, SS)
     - +24.0 ps (``port_fe``, FF)
   * - result
     - +185.5 ps (``top_port``, SS)
     - +3.2 ps (``s3_top``, FF)
     - +4237.9 ps (``top_port``, SS)
     - +63.5 ps (``s3_top``, FF)
   * - config
     - +198.3 ps (``top_fe``, SS)
     - +48.1 ps (``top_s1``, FF)
     - +9309.4 ps (``top_fe``, SS)
     - +82.6 ps (``top_s2``, FF)
   * - fence
     - +146.1 ps (``fe_top``, SS)
     - +93.4 ps (``fe_top``, FF)
     - +9257.2 ps (``fe_top``, SS)
     - +93.4 ps (``fe_top``, FF)
   * - reset
     - +114.3 ps (``top_s3``, SS)
     - +141.4 ps (``top_s1``, FF)
     - +9225.4 ps (``top_s3``, SS)
     - +141.4 ps (``top_s1``, FF)
   * - ahb
     - +892.5 ps (``top_port``, SS)
     - +14.3 ps (``port_top``, FF)
     - +3992.0 ps (``top_port``, SS)
     - +25.7 ps (``port_top``, FF)

The top's port path from ``scan_in[0]`` to ``trunk_cmd[67]``'s scan input
(the first register of chain 0), outside every hop group, holds by +9.6 ps
at FF in ``func`` in flat timing through the delay cell of the top's change
list (release 1.1's t12: +10.0 ps into ``trunk_cmd[34]``); the flat session
still takes the mean clock arrival over every register it sees, before the
top's own mean, against which the top's constraints and sign-off time the
port (Design review, Implementation review C12 and E3; the path as timed in
run g1125-handoff-2, runs/g1125-handoff-2/flat_scan_in.txt). The worst
setup of the flat sessions is +24.9 ps at SS, inside the front end. The
worst hold is the result hop's above, +3.2 ps at FF in ``func``, from
``u_stage3``'s ``ring_out[8]`` into result lane 0's ``res_leaf[8]``; the
top's own sign-off finds the same path, at +1.1 ps, its worst hold (run
hreadyout-1).

Flat timing also judges the slew at every pin of the flat netlist against
its Liberty limit, so that a net crossing a boundary is judged at its far
end too (Design review, G6): the worst is 306.2 ps at SS
(``u_fe/_19929_/A1``, inside the front end) and 273.2 ps at FF, and no pin
is over 320 ps in any session (runs/g1125-handoff-2/flat_slew.txt).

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
in them. Here ``scripts/budget_table.py`` wrote them from the copies of run
g1125-handoff-2's flat tables in runs/g1125-handoff-2, so that they name
committed files.

.. BEGIN GENERATED BY scripts/budget_table.py

Generated by ``scripts/budget_table.py`` from run g1125-handoff-2 (stage r4, front end r5, top t15, FLAT_SOURCE=signoff), tables runs/g1125-handoff-2/flat_timing_CORNER_MODE.tsv; do not edit by hand.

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
     - +129.9 / +4144.6
     - +13.3 / +24.0
   * - ``key*_crd``, ``key*_rdy``
     - out
     - 400.0 / 5500
     - 0
     - fe_port
     - +189.6 / +4197.1
     - +63.1 / +55.5
   * - ``lane_out``
     - out
     - 488.9 (55%) / 5500
     - -35.6
     - fe_s0
     - +266.5 / +9377.6
     - +44.9 / +94.0
   * - ``ret_in``
     - in
     - 488.9 (55%) / 5500
     - +17.8
     - s0_fe
     - +314.8 / +9447.1
     - +47.0 / +82.9
   * - ``cfg_*``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_fe
     - +198.3 / +9309.4
     - +130.7 / +176.1
   * - ``rst_n``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_fe
     - +265.4 / +9376.5
     - +185.4 / +185.4
   * - ``fence_done``
     - out
     - 488.9 (55%) / 5500
     - 0
     - fe_top
     - +146.1 / +9257.2
     - +93.4 / +93.4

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
     - +266.5 / +9377.6
     - +44.9 / +75.7
   * - ``ring_out``
     - out
     - 488.9 (55%) / 5500
     - -35.6
     - s0_s1, s1_s2, s2_s3, s3_turn, s3_top
     - +339.3 / +9450.4
     - +3.2 / +63.5
   * - ``ret_in``
     - in
     - 488.9 (55%) / 5500
     - +17.8
     - s3_turn, s3_s2, s2_s1, s1_s0
     - +294.5 / +9423.2
     - +36.9 / +73.5
   * - ``ret_out``
     - out
     - 488.9 (55%) / 5500
     - -35.6
     - s3_s2, s2_s1, s1_s0, s0_fe
     - +294.5 / +9423.2
     - +36.9 / +73.5
   * - ``cfg_*``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +209.2 / +9320.3
     - +48.1 / +82.6
   * - ``rst_n``
     - in
     - 488.9 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +114.3 / +9225.4
     - +141.4 / +141.4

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
track of its layer, on its edge and layer. On the views of front end r5 and
stage r4 as run top-reset-1 wrote them (run g1125-handoff-2,
runs/g1125-handoff-2/handoff/pin_plan.txt), all four hops hold, 672 pairs
each, with no offset; the generated tables of every edge's pin groups
(layer, count, pitch, order, span) are in Pin plan tables. The hand-off's
LEF abstracts of the partitions have every pin on the same layers and
rectangles as these views, and each of the 522 pins of top t15 has the
same layer and rectangle as in top t14, its round's base (t14's as in t13,
run g1125-handoff-1), and in the grade's top g125v
(runs/g1125-handoff-2/pin_compare.txt). ``make check-pin-plan``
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
FE_VARIANT=r5 TOP_VARIANT=t15 FLAT_SOURCE=signoff``); do not edit by hand.

Layout figures: ``scripts/bus_table.tcl`` on the front end's variant r5
(``build/flow/lpm_fe/results/asap7/lpm_fe/r5/6_final.odb``), the stage's
variant r4 (``build/flow/lpm_stage/results/asap7/lpm_stage/r4/6_final.odb``)
and the top's variant t15
(``build/flow/lpm_top/results/asap7/lpm_top/t15/6_final.odb``), from the
routed wires of each net.

Flat timing: ``scripts/flat_timing.tcl``, FLAT_SOURCE=signoff, extracted
parasitics, propagated clocks, at the slow (SS) and fast (FF) corners in the
func and shift modes, tables ``build/flat/signoff/flat_timing_slow_func.tsv``
(2026-12-27 06:55), ``build/flat/signoff/flat_timing_slow_shift.tsv``
(2026-12-27 06:57), ``build/flat/signoff/flat_timing_fast_func.tsv``
(2026-12-27 06:59), ``build/flat/signoff/flat_timing_fast_shift.tsv``
(2026-12-27 07:01), on the netlists ``build/signoff/lpm_top/layout/final.v``,
``build/signoff/lpm_fe/layout/final.v``,
``build/signoff/lpm_stage/layout/final.v``, exported by the sign-off from
``build/flow/lpm_top/results/asap7/lpm_top/t15/6_final.odb``,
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
     - 266.5
     - 546.5
     - 91.7
     - 44.9
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 0 to 1
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage0/ring_out[] (672) at x 214.4 to 224.7, y 54.7 to 108.7; capture 668 u_stage1/ring_r[] (360), u_stage1/g_lane[].lane_nibbles[] (256) and 2 other groups at x 236.2 to 247.3, y 54.4 to 108.7
     - 35.9 um, net ring_in[667] in u_stage1, 1 sink; 5 to 11 buffers a path, BUFx2_R 2622, BUFx2_L 1352
     - 395.6
     - 600.4
     - 97.8
     - 45.4
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 1 to 2
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage1/ring_out[] (672) at x 340.5 to 350.9, y 54.7 to 108.7; capture 668 u_stage2/ring_r[] (360), u_stage2/g_lane[].lane_nibbles[] (256) and 2 other groups at x 362.3 to 373.5, y 54.4 to 108.7
     - 35.9 um, net ring_in[667] in u_stage2, 1 sink; 5 to 11 buffers a path, BUFx2_R 2622, BUFx2_L 1352
     - 367.7
     - 597.5
     - 126.2
     - 49.1
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 2 to 3
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage2/ring_out[] (672) at x 466.6 to 477.0, y 54.7 to 108.7; capture 668 u_stage3/ring_r[] (360), u_stage3/g_lane[].lane_nibbles[] (256) and 2 other groups at x 488.5 to 499.6, y 54.4 to 108.7
     - 35.9 um, net ring_in[667] in u_stage3, 1 sink; 5 to 11 buffers a path, BUFx2_R 2622, BUFx2_L 1352
     - 363.4
     - 592.7
     - 135.3
     - 54.8
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Turn, stage 3 ring-out to return
     - M6, M4, M5, M2, M3, M7 (in the top M5, M3, M7, M4, M6, M2)
     - launch 672 u_stage3/ring_out[] (672) at x 592.8 to 603.2, y 54.7 to 108.7; capture 668 u_stage3/ret_out[] (668) at x 488.9 to 498.6, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage3, 1 sink; 3 to 9 buffers a path, BUFx2_R 1068, INVx1_R 676
     - 339.3
     - 541.4
     - 130.1
     - 66.2
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 3 to 2
     - M6, M2, M4, M5, M3 (in the top M6)
     - launch 672 u_stage3/ret_out[] (672) at x 488.9 to 498.6, y 16.6 to 146.2; capture 668 u_stage2/ret_out[] (668) at x 362.7 to 372.5, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage2, 1 sink; 3 to 8 buffers a path, BUFx2_R 866, INVx1_R 676
     - 332.3
     - 554.7
     - 68.2
     - 36.9
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 2 to 1
     - M6, M2, M4, M5, M3 (in the top M6)
     - launch 672 u_stage2/ret_out[] (672) at x 362.7 to 372.5, y 16.6 to 146.2; capture 668 u_stage1/ret_out[] (668) at x 236.6 to 246.3, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage1, 1 sink; 3 to 8 buffers a path, BUFx2_R 866, INVx1_R 676
     - 323.2
     - 549.0
     - 72.4
     - 41.5
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 1 to 0
     - M6, M2, M4, M5, M3 (in the top M6)
     - launch 672 u_stage1/ret_out[] (672) at x 236.6 to 246.3, y 16.6 to 146.2; capture 668 u_stage0/ret_out[] (668) at x 110.5 to 120.2, y 16.6 to 146.2
     - 213.7 um, net net376 in u_stage0, 1 sink; 3 to 8 buffers a path, BUFx2_R 866, INVx1_R 676
     - 294.5
     - 545.1
     - 100.8
     - 44.9
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 0 to front end
     - M3, M6, M5, M4, M2 (in the top M6)
     - launch 672 u_stage0/ret_out[] (672) at x 110.5 to 120.2, y 16.6 to 146.2; capture 668 u_fe/u_side0.push_rec[] (142), u_fe/u_side1.push_rec[] (142) and 6 other groups at x 88.5 to 100.0, y 19.0 to 144.8
     - 78.6 um, net net1751 in u_stage0, 1 sink; 4 to 10 buffers a path, BUFx2_R 1964, BUFx2_L 1352
     - 314.8
     - 582.3
     - 126.2
     - 47.0
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Key ports, in
     - M3, M4, M2, M5, M6 (in the top M2, M4, M3)
     - launch at the ports; capture 288 u_fe/u_port0.in_q[] (144), u_fe/u_port1.in_q[] (144) at x 6.6 to 17.1, y 60.9 to 106.2
     - 21.5 um, net net1224 in u_fe, 2 sinks; 3 to 7 buffers a path, BUFx2_R 1175, BUFx2_L 584
     - 129.9
     - 295.1
     - 66.1
     - 13.3
     - 1 (4 of 292 paths end at logic or a clock gate, not counted); specification 1
   * - Key credits and ready, out
     - M4, M3, M2, M5 (in the top M2, M4, M3)
     - launch 3 u_fe/u_port0.key_crd (1), u_fe/u_port1.key_rdy (1) and 1 other group at x 12.3 to 18.1, y 70.0 to 78.4; capture at the ports
     - 33.2 um, net net1902 in u_fe, 9 sinks; 3 to 4 buffers a path, BUFx2_L 9, INVx1_R 2
     - 189.6
     - 306.7
     - 114.6 (shift)
     - 55.5 (shift)
     - 0
   * - Result lanes, stage 3 to result registers
     - M3, M4, M5, M2, M6, M7 (in the top M3, M5, M4, M2, M6, M7)
     - launch 144 u_stage3/ring_out[] (144) at x 593.3 to 603.2, y 54.7 to 100.0; capture 96 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) at x 609.0 to 611.8, y 27.9 to 77.6
     - 80.8 um, net ring_out[513] in u_stage3, 1 sink; 2 to 6 buffers a path, BUFx2_R 423, INVx1_R 252
     - 386.5
     - 630.7
     - 55.4
     - 3.2
     - 1 (156 of 252 paths end at logic or a clock gate, not counted); specification 1
   * - Result lanes, registers to east port
     - M3, M2, M5, M6, M4 (in the top M3, M2, M5, M6, M4)
     - launch 116 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) and 2 other groups at x 575.8 to 612.0, y 12.3 to 77.6; capture at the ports
     - 167.3 um, net net2510 in the top, 2 sinks; 2 to 4 buffers a path, INVx1_R 116, BUFx2_L 116
     - 185.5
     - 290.9
     - 95.5
     - 53.2
     - 0
   * - Config trunk to stations
     - M4, M2, M6, M3 (in the top M4, M2, M6, M3)
     - launch 79 trunk_cmd[] (79) at x 270.4 to 352.0, y 5.5 to 12.0; capture 400 station_wdata[] (320), station_addr[] (75) and 1 other group at x 80.2 to 478.6, y 7.7 to 12.3
     - 233.4 um, net trunk_cmd[57] in the top, 4 sinks; 1 to 5 buffers a path, INVx3_R 390, BUFx2_L 142
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - 1 (5 of 400 paths end at logic or a clock gate, not counted)
   * - Config station to front end
     - M4, M3, M2, M5, M6 (in the top M4, M2, M6, M3, M5)
     - launch 35 station_wdata[] (28), station_addr[] (6) and 1 other group at x 80.2 to 141.5, y 10.1 to 12.3; capture 34 u_fe/cfg_root_q[] (28), u_fe/cfg_entry_q[] (4) and 1 other group at x 47.3 to 60.5, y 56.3 to 64.6
     - 86.0 um, net net906 in u_fe, 2 sinks; 3 to 4 buffers a path, BUFx2_R 70, INVx1_R 36
     - 198.3
     - 514.6
     - 265.6
     - 130.7
     - 1 (2 of 36 paths end at logic or a clock gate, not counted)
   * - Config station to stage 0
     - M3, M4, M2, M5, M6 (in the top M2, M4, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 158.5 to 206.0, y 8.0 to 12.0; capture 79 u_stage0/cfg_wdata_q[] (64), u_stage0/cfg_addr_q[] (15) at x 146.4 to 192.3, y 17.1 to 75.2
     - 91.8 um, net cfg_wdata[34] in u_stage0, 1 sink; 3 to 6 buffers a path, BUFx2_R 248, INVx1_R 81
     - 373.7
     - 592.5
     - 142.2
     - 72.6
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 1
     - M3, M4, M2, M5, M6 (in the top M4, M3, M2, M5)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 278.6 to 291.3, y 7.7 to 12.0; capture 79 u_stage1/cfg_wdata_q[] (64), u_stage1/cfg_addr_q[] (15) at x 272.5 to 318.5, y 17.1 to 75.2
     - 89.9 um, net cfg_wdata[34] in u_stage1, 1 sink; 3 to 6 buffers a path, BUFx2_R 248, INVx1_R 81
     - 343.6
     - 566.2
     - 90.1
     - 48.1
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 2
     - M3, M4, M2, M5, M6 (in the top M4, M2, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 395.8 to 417.8, y 9.3 to 12.3; capture 79 u_stage2/cfg_wdata_q[] (64), u_stage2/cfg_addr_q[] (15) at x 398.7 to 444.6, y 17.1 to 75.2
     - 91.5 um, net cfg_wdata[34] in u_stage2, 1 sink; 3 to 6 buffers a path, BUFx2_R 248, INVx1_R 81
     - 365.4
     - 595.6
     - 126.8
     - 69.7
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 3
     - M4, M2, M3, M5, M6 (in the top M4, M2, M3, M6, M5)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 439.3 to 478.6, y 9.3 to 12.3; capture 79 u_stage3/cfg_wdata_q[] (64), u_stage3/cfg_addr_q[] (15) at x 524.8 to 570.8, y 17.1 to 75.2
     - 122.8 um, net cfg_wdata[34] in u_stage3, 1 sink; 3 to 7 buffers a path, BUFx2_R 248, BUFx2_L 96
     - 209.2
     - 533.4
     - 260.4
     - 133.0
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, in
     - M4, M3, M2, M5, M6 (in the top M4, M3, M2, M5, M6)
     - launch at the ports; capture 15 u_ahb.data_address[] (14), u_ahb.data_write (1) at x 293.9 to 303.9, y 0.9 to 2.3
     - 25.9 um, net net1060 in the top, 3 sinks; 1 to 3 buffers a path, BUFx2_R 189, BUFx12f_L 130
     - 929.5
     - 1126.1
     - 36.7
     - 14.3
     - 1 (123 of 138 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, out
     - M4, M2, M3, M5 (in the top M4, M2, M3, M5)
     - launch at logic; capture at the ports
     - 13.4 um, net net884 in the top, 1 sink; 0 to 2 buffers a path, BUFx2_L 11, INVx1_R 2
     - 892.5
     - 1089.2
     - 118.2
     - 56.9 (shift)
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
     - 15037
     - 13892
     - 17045
     - 17018
     - 53144
     - 3448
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
     - 2838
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
     - 1044
     - 4542
     - 1154
     - 1076
     - 304
     - 181
     - 528
   * - Result lanes, registers to east port
     - 116
     - 501
     - 2178
     - 95
     - 361
     - 123
     - 25
     - 0
   * - Config trunk to stations
     - 400
     - 10001
     - 1301
     - 10782
     - 188
     - 4717
     -
     - 0
   * - Config station to front end
     - 35
     - 1153
     - 1210
     - 1986
     - 709
     - 222
     -
     - 46
   * - Config station to stage 0
     - 80
     - 941
     - 1820
     - 1495
     - 816
     - 292
     -
     - 1
   * - Config station to stage 1
     - 80
     - 797
     - 1861
     - 1455
     - 790
     - 269
     -
     - 1
   * - Config station to stage 2
     - 80
     - 879
     - 1819
     - 1492
     - 776
     - 294
     -
     - 1
   * - Config station to stage 3
     - 80
     - 4074
     - 2022
     - 4674
     - 840
     - 440
     -
     - 1
   * - AHB-Lite, in
     - 56
     - 256
     - 433
     - 638
     - 116
     - 22
     -
     - 1
   * - AHB-Lite, out
     - 34
     - 48
     - 35
     - 66
     - 25
     -
     -
     - 0

.. END GENERATED BY scripts/bus_table.py

Measured and planned
--------------------

The flat timing and bus tables above come from the routed databases and the
sign-off extraction of the runs they name. The budgets of the ring and
return hops are checked hop by hop there; the remaining margin of each
budget is the hop's slack in the bus table.
