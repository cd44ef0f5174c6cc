Hand-off notes, speed grade g125
================================

These notes go to the NPU top with the views of the 1.25 GHz speed grade
(release 1.2, ``SPEED_GRADE=g125``: ``clk`` at 800 ps in ``func``; Speed
grade g125). The grade's levels are the stage g125, the front end g125e and
the top g125e. They give the grade's views, flat timing, partition budgets,
pin plan and bus table. Where they say nothing, Hand-off notes (release 1.1)
holds for the grade too: the flat timing's method and path groups, the
form of the budgets and of the pin plan. Every table and figure here comes
from the routed and signed-off databases of the grade as recorded in the
working tree: stage g125 and front end g125e of run g125-route-1, top
g125e of run g125-route-2, each with its sign-off's ``--record``, unless
it names another run; the views and tables were made from them in the
working tree (runs/g125-route-2/handoff/).
The grade's release run has not yet passed (Releases, Release 1.2).

Views
-----

.. code-block:: sh

   make handoff SPEED_GRADE=g125        # build/handoff-g125, the grade's release variants
   make handoff                         # build/handoff, release 1.1's

``make handoff SPEED_GRADE=g125`` writes the grade's views into
``build/handoff-g125``, a folder of its own, from each level's routed
database and the grade's sign-off extraction (``build/signoff/LEVEL-g125``):
each level's GDS, netlist, SPEF at SS and FF, Liberty views at SS and FF, an
SDC for each mode and an abstract LEF, 30 views with their sha256 in
``MANIFEST.json``, which names ``speed_grade`` g125. Each mode SDC sets
``::SPEED_GRADE g125`` before it sources the copy of the level's
constraints, so the views give 800 ps whatever the environment says; the
manifest check (``scripts/handoff.py check``) fails a manifest whose mode
SDCs set another grade than its own (``make check-handoff``, case
``other_grade``).

On the grade's databases the Liberty views' mean clock-to-output is 634.8 ps
at SS and 373.2 ps at FF for ``lpm_top`` (release 1.1: 614.1 and 356.6),
425.6 and 239.5 ps for ``lpm_fe`` and 451.4 and 250.2 ps for ``lpm_stage``
(runs/g125-route-2/handoff/handoff.txt). As in release 1.1, the SS and FF SPEF of a
level are one extraction, and no view was compared with the layout's own
timing by a check of sign-off.

Flat timing at 800 ps
---------------------

.. code-block:: sh

   make flat-timing-all SPEED_GRADE=g125 FLAT_SOURCE=signoff   # build/flat-g125/signoff
   make bus-table SPEED_GRADE=g125 FLAT_SOURCE=signoff         # the bus table below
   make budget-table SPEED_GRADE=g125 FLAT_SOURCE=signoff      # the budget tables below

The sessions and constraints are those of Hand-off notes, Flat timing, at
the grade's period: the top's SDC read with ``SPEED_GRADE=g125``, the
grade's sign-off netlists and extraction (``build/signoff/LEVEL-g125``).

Every hop closes at SS and FF in both modes. The least slack of each
group, with its hop and corner, from runs/g125-route-2/flat_timing_*.tsv
(``least_slack.py`` in runs/g125-route-2/handoff/ reads them):

.. list-table:: Least slack by hop group, speed grade g125 (SS and FF)
   :header-rows: 1

   * - hop group
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - ring
     - +181.2 ps (``fe_s0``, SS)
     - +44.6 ps (``s2_s3``, FF)
     - +9381.2 ps (``fe_s0``, SS)
     - +59.8 ps (``s2_s3``, FF)
   * - return
     - +224.7 ps (``s1_s0``, SS)
     - +35.0 ps (``s0_fe``, FF)
     - +9475.6 ps (``s1_s0``, SS)
     - +55.4 ps (``s0_fe``, FF)
   * - key
     - +30.5 ps (``port_fe``, SS)
     - +0.1 ps (``port_fe``, FF)
     - +4121.6 ps (``port_fe``, SS)
     - +14.3 ps (``port_fe``, FF)
   * - result
     - +91.8 ps (``top_port``, SS)
     - +12.0 ps (``s3_top``, FF)
     - +4261.1 ps (``top_port``, SS)
     - +61.1 ps (``top_port``, FF)
   * - config
     - +134.3 ps (``top_s3``, SS)
     - +46.4 ps (``top_s1``, FF)
     - +9368.7 ps (``top_s3``, SS)
     - +74.7 ps (``top_s2``, FF)
   * - fence
     - +74.8 ps (``fe_top``, SS)
     - +93.4 ps (``fe_top``, FF)
     - +9274.8 ps (``fe_top``, SS)
     - +93.4 ps (``fe_top``, FF)
   * - reset
     - +56.7 ps (``top_s3``, SS)
     - +140.1 ps (``top_s1``, FF)
     - +9256.7 ps (``top_s3``, SS)
     - +140.1 ps (``top_s1``, FF)
   * - ahb
     - +932.2 ps (``port_top``, SS)
     - +17.5 ps (``port_top``, FF)
     - +4037.0 ps (``top_port``, SS)
     - +16.5 ps (``port_top``, FF)

The narrowest window is the key inputs': the three buffers of the top's
ECO round at ``u_fe/clk`` bring the front end's registers to the top's
mean clock arrival, against which the key ports' 400 ps count; that gave
setup and took hold, and +0.1 ps of hold is left at FF from ``key0_vld``
(Speed grade g125, ECO rounds). The worst path of the flat sessions outside
the hop groups lies inside stage 3: setup +17.5 ps at SS, from a lane's
node register into the enable of clock gate ``_19221_`` (the stage's own
worst at sign-off, +2.5 ps, is ``cfg_vld`` into the enable of ``_19247_``,
timed against its budget). The worst hold of the flat sessions is the key
input's above.

Flat timing also judges the slew at every pin of the flat netlist against
its Liberty limit, so that a net crossing a boundary is judged at its far
end too (Design review, G6): the worst is 317.2 ps at SS (``u_fe/_21948_/A1``,
inside the front end, where its own sign-off finds its worst), and no pin
is over 320 ps in any session. Top g125e of run g125-route-1 failed it at
stage 3's config input (the hold buffer behind ``cfg_wdata[11]``, 325.9
ps); g125-route-2's round sized the five drivers of those wires up.

Partition budgets
-----------------

The budgets keep release 1.1's form at the grade: 55% of the period outside
each partition port (440 ps at 800 ps), in ``shift`` 55% of 10 ns, and on
the ring and return hops a minimum input delay of 16.0 ps (2% of the
period; 17.8 ps at 888.9 ps) and an output that must not leave before
35.6 ps, as at release 1.1; the ring and return hops keep at least
+35.0 ps of hold at FF flat (``s0_fe``), so neither minimum is passed on
the grade's trees. The derivation is in Design review, row G4, from the flat timing
of run g125-route-1: each ring and return hop has 181 to 345 ps of setup
slack whole, so no hop needs more than its 55%, and the stage's tightest
path inside the partition closes within its 45%. The key ports take the
coprocessor's own 400 ps as in release 1.1. ``make budget-table
SPEED_GRADE=g125`` writes the tables below from the grade's flat timing;
here ``scripts/budget_table.py`` wrote them from the copies of run
g125-route-2's flat tables in runs/g125-route-2, so that they name
committed files.

.. BEGIN GENERATED BY scripts/budget_table.py

Generated by ``scripts/budget_table.py`` from run g125-route-2 (stage g125, front end g125e, top g125e, FLAT_SOURCE=signoff), tables runs/g125-route-2/flat_timing_CORNER_MODE.tsv; do not edit by hand.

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
     - +30.5 / +4121.6
     - +0.1 / +14.3
   * - ``key*_crd``, ``key*_rdy``
     - out
     - 400.0 / 5500
     - 0
     - fe_port
     - +107.0 / +4216.0
     - +83.5 / +69.2
   * - ``lane_out``
     - out
     - 440.0 (55%) / 5500
     - -35.6
     - fe_s0
     - +181.2 / +9381.2
     - +58.7 / +102.7
   * - ``ret_in``
     - in
     - 440.0 (55%) / 5500
     - +16.0
     - s0_fe
     - +228.8 / +9504.5
     - +35.0 / +55.4
   * - ``cfg_*``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_fe
     - +163.4 / +9474.4
     - +99.5 / +99.5
   * - ``rst_n``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_fe
     - +191.1 / +9391.1
     - +177.7 / +177.7
   * - ``fence_done``
     - out
     - 440.0 (55%) / 5500
     - 0
     - fe_top
     - +74.8 / +9274.8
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
     - 440.0 (55%) / 5500
     - +16.0
     - fe_s0, s0_s1, s1_s2, s2_s3
     - +181.2 / +9381.2
     - +44.6 / +59.8
   * - ``ring_out``
     - out
     - 440.0 (55%) / 5500
     - -35.6
     - s0_s1, s1_s2, s2_s3, s3_turn, s3_top
     - +238.7 / +9495.4
     - +12.0 / +59.8
   * - ``ret_in``
     - in
     - 440.0 (55%) / 5500
     - +16.0
     - s3_turn, s3_s2, s2_s1, s1_s0
     - +224.7 / +9475.6
     - +42.8 / +79.5
   * - ``ret_out``
     - out
     - 440.0 (55%) / 5500
     - -35.6
     - s3_s2, s2_s1, s1_s0, s0_fe
     - +224.7 / +9475.6
     - +35.0 / +55.4
   * - ``cfg_*``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +134.3 / +9368.7
     - +46.4 / +74.7
   * - ``rst_n``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +56.7 / +9256.7
     - +140.1 / +140.1

.. END GENERATED BY scripts/budget_table.py

Pin plan
--------

The pin plan is release 1.1's (Hand-off notes, Pin plan), with one change:
at the grade the front end's M5 straps are 2.7 um apart (Floorplans), so the
front end's south-edge pins on M5 take other free slots between them. The
hop pins on the east and west edges are where release 1.1 has them.

``make pin-plan SPEED_GRADE=g125`` checks the plan on the partitions' LEF
views (by default those under the grade's plain top,
``build/flow/lpm_top/views-g125``; the ECO round g125e moves no pin) and
writes ``build/pin_plan-g125/pin_plan.rst``. On the views of front end
g125e and stage g125 all four hops hold, 672 pairs each, with no offset
(runs/g125-route-1/handoff/pin_plan.txt). The generated tables of every
edge's pin groups are in Pin plan tables, speed grade g125
(doc/pin_plan_g125.rst, a copy of the generated file). Against release
1.1's views, the front end's ``cfg_vld``, ``cfg_addr`` and ``cfg_wdata``
pins (70 pins) sit 0.5 to 1.5 um further west on the south edge, and every
other pin of the three levels, each of ``lpm_top``'s 522 included, has the
same layer and rectangle (the hand-off LEF abstracts of both grades
compared pin by pin).

Bus table
---------

.. BEGIN GENERATED BY scripts/bus_table.py

Generated by ``scripts/bus_table.py`` (``make bus-table STAGE_VARIANT=g125
FE_VARIANT=g125e TOP_VARIANT=g125e FLAT_SOURCE=signoff``); do not edit by
hand.

Layout figures: ``scripts/bus_table.tcl`` on the front end's variant g125e
(``build/flow/lpm_fe/results/asap7/lpm_fe/g125e/6_final.odb``), the stage's
variant g125
(``build/flow/lpm_stage/results/asap7/lpm_stage/g125/6_final.odb``) and the
top's variant g125e
(``build/flow/lpm_top/results/asap7/lpm_top/g125e/6_final.odb``), from the
routed wires of each net.

Flat timing: ``scripts/flat_timing.tcl``, FLAT_SOURCE=signoff, extracted
parasitics, propagated clocks, at the slow (SS) and fast (FF) corners in the
func and shift modes, tables
``build/flat-g125/signoff/flat_timing_slow_func.tsv`` (2026-12-26 09:04),
``build/flat-g125/signoff/flat_timing_slow_shift.tsv`` (2026-12-26 09:05),
``build/flat-g125/signoff/flat_timing_fast_func.tsv`` (2026-12-26 09:07),
``build/flat-g125/signoff/flat_timing_fast_shift.tsv`` (2026-12-26 09:08), on
the netlists ``build/signoff/lpm_top-g125/layout/final.v``,
``build/signoff/lpm_fe-g125/layout/final.v``,
``build/signoff/lpm_stage-g125/layout/final.v``, exported by the sign-off from
``build/flow/lpm_top/results/asap7/lpm_top/g125e/6_final.odb``,
``build/flow/lpm_fe/results/asap7/lpm_fe/g125e/6_final.odb``,
``build/flow/lpm_stage/results/asap7/lpm_stage/g125/6_final.odb``.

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
     - launch 672 u_fe/u_arb.lane_out[] (668), u_fe/u_arb.issue_vld[] (4) at x 88.3 to 99.3, y 49.3 to 111.9; capture 668 u_stage0/ring_r[] (360), u_stage0/g_lane[].lane_nibbles[] (256) and 2 other groups at x 110.3 to 121.6, y 54.1 to 108.7
     - 71.7 um, net ring_in[532] in u_stage0, 1 sink; 4 to 10 buffers a path, BUFx2_R 2021, BUFx2_L 1360
     - 181.2
     - 444.0
     - 122.3
     - 58.7
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 0 to 1
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage0/ring_out[] (672) at x 214.4 to 225.0, y 54.1 to 108.7; capture 668 u_stage1/ring_r[] (360), u_stage1/g_lane[].lane_nibbles[] (256) and 2 other groups at x 236.4 to 247.8, y 54.1 to 108.7
     - 40.5 um, net ring_in[19] in u_stage1, 1 sink; 4 to 10 buffers a path, BUFx2_R 2626, BUFx2_L 1352
     - 344.3
     - 532.6
     - 102.2
     - 53.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 1 to 2
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage1/ring_out[] (672) at x 340.5 to 351.1, y 54.1 to 108.7; capture 668 u_stage2/ring_r[] (360), u_stage2/g_lane[].lane_nibbles[] (256) and 2 other groups at x 362.6 to 373.9, y 54.1 to 108.7
     - 40.5 um, net ring_in[19] in u_stage2, 1 sink; 4 to 10 buffers a path, BUFx2_R 2626, BUFx2_L 1352
     - 319.3
     - 530.6
     - 128.9
     - 56.7
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 2 to 3
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage2/ring_out[] (672) at x 466.6 to 477.3, y 54.1 to 108.7; capture 668 u_stage3/ring_r[] (360), u_stage3/g_lane[].lane_nibbles[] (256) and 2 other groups at x 488.7 to 500.1, y 54.1 to 108.7
     - 40.5 um, net ring_in[19] in u_stage3, 1 sink; 4 to 10 buffers a path, BUFx2_R 2626, BUFx2_L 1352
     - 338.5
     - 542.2
     - 112.1
     - 44.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Turn, stage 3 ring-out to return
     - M6, M4, M5, M2, M3, M7 (in the top M5, M3, M7, M4, M6, M2)
     - launch 672 u_stage3/ring_out[] (672) at x 592.8 to 603.4, y 54.1 to 108.7; capture 668 u_stage3/ret_out[] (668) at x 488.6 to 498.6, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage3, 1 sink; 3 to 7 buffers a path, BUFx2_R 1061, BUFx2_L 677
     - 323.4
     - 514.2
     - 137.4
     - 72.5
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 3 to 2
     - M6, M4, M2, M3, M5 (in the top M6)
     - launch 672 u_stage3/ret_out[] (672) at x 488.6 to 498.6, y 16.9 to 146.2; capture 668 u_stage2/ret_out[] (668) at x 362.4 to 372.5, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage2, 1 sink; 3 to 7 buffers a path, BUFx2_R 977, BUFx2_L 677
     - 234.5
     - 471.1
     - 96.3
     - 54.5
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 2 to 1
     - M6, M4, M2, M3, M5 (in the top M6)
     - launch 672 u_stage2/ret_out[] (672) at x 362.4 to 372.5, y 16.9 to 146.2; capture 668 u_stage1/ret_out[] (668) at x 236.3 to 246.3, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage1, 1 sink; 3 to 7 buffers a path, BUFx2_R 977, BUFx2_L 677
     - 251.3
     - 483.2
     - 76.9
     - 42.8
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 1 to 0
     - M6, M4, M2, M3, M5 (in the top M6)
     - launch 672 u_stage1/ret_out[] (672) at x 236.3 to 246.3, y 16.9 to 146.2; capture 668 u_stage0/ret_out[] (668) at x 110.1 to 120.2, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage0, 1 sink; 3 to 7 buffers a path, BUFx2_R 977, BUFx2_L 677
     - 224.7
     - 479.9
     - 102.5
     - 45.1
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 0 to front end
     - M3, M6, M5, M4, M2 (in the top M6)
     - launch 672 u_stage0/ret_out[] (672) at x 110.1 to 120.2, y 16.9 to 146.2; capture 668 u_fe/u_side0.push_rec[] (142), u_fe/u_side1.push_rec[] (142) and 6 other groups at x 88.3 to 100.1, y 19.8 to 144.6
     - 76.2 um, net ret_in[284] in u_fe, 1 sink; 4 to 10 buffers a path, BUFx2_R 2918, BUFx2_L 1352
     - 228.8
     - 510.0
     - 113.2
     - 35.0
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Key ports, in
     - M3, M4, M2, M5, M6 (in the top M4, M2, M3)
     - launch at the ports; capture 288 u_fe/u_port0.in_q[] (144), u_fe/u_port1.in_q[] (144) at x 6.4 to 13.9, y 58.4 to 107.0
     - 19.8 um, net net1224 in u_fe, 2 sinks; 4 to 7 buffers a path, BUFx2_R 1305, BUFx2_L 559
     - 30.5
     - 200.6
     - 55.7
     - 0.1
     - 1 (4 of 292 paths end at logic or a clock gate, not counted); specification 1
   * - Key credits and ready, out
     - M3, M4, M2, M5 (in the top M2, M4, M3)
     - launch 3 u_fe/u_port0.key_crd (1), u_fe/u_port1.key_rdy (1) and 1 other group at x 13.4 to 17.1, y 69.8 to 79.8; capture at the ports
     - 38.2 um, net net1902 in u_fe, 9 sinks; 3 to 4 buffers a path, BUFx2_L 9, INVx1_R 2
     - 107.0
     - 214.3
     - 129.8 (shift)
     - 69.2 (shift)
     - 0
   * - Result lanes, stage 3 to result registers
     - M3, M4, M2, M5, M6, M7 (in the top M3, M5, M4, M2, M6, M7)
     - launch 144 u_stage3/ring_out[] (144) at x 593.1 to 602.9, y 54.7 to 101.1; capture 96 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) at x 609.1 to 611.9, y 27.4 to 77.9
     - 64.1 um, net ring_out[19] in u_stage3, 1 sink; 2 to 6 buffers a path, BUFx2_R 437, INVx1_R 252
     - 238.7
     - 516.6
     - 69.4
     - 12.0
     - 1 (156 of 252 paths end at logic or a clock gate, not counted); specification 1
   * - Result lanes, registers to east port
     - M3, M2, M5, M4 (in the top M3, M2, M5, M4)
     - launch 116 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) and 2 other groups at x 578.7 to 611.9, y 12.3 to 77.9; capture at the ports
     - 59.0 um, net net1360 in the top, 2 sinks; 2 to 3 buffers a path, INVx1_R 116, BUFx2_L 116
     - 91.8
     - 196.6
     - 91.6
     - 51.3
     - 0
   * - Config trunk to stations
     - M2, M4, M6, M3 (in the top M2, M4, M6, M3)
     - launch 79 trunk_cmd[] (79) at x 272.7 to 348.6, y 4.7 to 11.7; capture 400 station_wdata[] (320), station_addr[] (75) and 1 other group at x 82.2 to 477.1, y 8.2 to 12.3
     - 222.4 um, net trunk_cmd[17] in the top, 4 sinks; 1 to 6 buffers a path, INVx3_R 390, BUFx2_R 280
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - 1 (5 of 400 paths end at logic or a clock gate, not counted)
   * - Config station to front end
     - M4, M2, M3, M5, M6 (in the top M4, M2, M3, M6, M5)
     - launch 35 station_wdata[] (28), station_addr[] (6) and 1 other group at x 82.2 to 145.0, y 10.1 to 12.0; capture 34 u_fe/cfg_root_q[] (28), u_fe/cfg_entry_q[] (4) and 1 other group at x 47.0 to 50.4, y 63.0 to 68.2
     - 63.8 um, net cfg_addr[3] in u_fe, 1 sink; 3 to 5 buffers a path, BUFx2_R 104, INVx1_R 36
     - 163.4
     - 461.4
     - 219.3
     - 99.5
     - 1 (2 of 36 paths end at logic or a clock gate, not counted)
   * - Config station to stage 0
     - M3, M4, M2, M5, M6 (in the top M4, M2, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 162.7 to 198.3, y 8.2 to 12.3; capture 79 u_stage0/cfg_wdata_q[] (64), u_stage0/cfg_addr_q[] (15) at x 137.7 to 217.9, y 17.7 to 83.8
     - 101.7 um, net cfg_wdata[15] in u_stage0, 1 sink; 2 to 7 buffers a path, BUFx2_R 272, INVx1_R 81
     - 249.9
     - 502.9
     - 144.3
     - 74.7
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 1
     - M3, M2, M4, M5, M6 (in the top M4, M3, M2, M5)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 266.9 to 296.1, y 8.5 to 12.0; capture 79 u_stage1/cfg_wdata_q[] (64), u_stage1/cfg_addr_q[] (15) at x 263.8 to 344.0, y 17.7 to 83.8
     - 103.6 um, net cfg_wdata[15] in u_stage1, 1 sink; 2 to 7 buffers a path, BUFx2_R 272, INVx1_R 81
     - 292.4
     - 488.9
     - 105.4
     - 46.4
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 2
     - M3, M4, M2, M5, M6 (in the top M4, M2, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 392.3 to 419.0, y 9.0 to 12.3; capture 79 u_stage2/cfg_wdata_q[] (64), u_stage2/cfg_addr_q[] (15) at x 390.0 to 470.2, y 17.7 to 83.8
     - 99.9 um, net net53 in u_stage2, 2 sinks; 2 to 7 buffers a path, BUFx2_R 272, INVx1_R 81
     - 277.9
     - 509.0
     - 130.3
     - 74.7
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 3
     - M2, M4, M3, M5, M6 (in the top M2, M4, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 430.0 to 477.1, y 9.9 to 12.3; capture 79 u_stage3/cfg_wdata_q[] (64), u_stage3/cfg_addr_q[] (15) at x 516.1 to 596.3, y 17.7 to 83.8
     - 145.2 um, net cfg_wdata[15] in u_stage3, 1 sink; 2 to 7 buffers a path, BUFx2_R 272, BUFx2_L 84
     - 134.3
     - 440.3
     - 261.7
     - 132.3
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, in
     - M4, M3, M2, M5, M6 (in the top M4, M3, M2, M5, M6)
     - launch at the ports; capture 15 u_ahb.data_address[] (14), u_ahb.data_write (1) at x 296.5 to 310.1, y 0.9 to 2.6
     - 22.6 um, net net1045 in the top, 3 sinks; 1 to 3 buffers a path, BUFx2_R 159, BUFx12f_L 130
     - 932.2
     - 1131.1
     - 42.4
     - 16.5 (shift)
     - 1 (123 of 138 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, out
     - M2, M5, M4, M3, M6 (in the top M2, M5, M4, M3, M6)
     - launch at logic; capture at the ports
     - 19.0 um, net net872 in the top, 1 sink; 0 to 1 buffers a path, BUFx2_L 11
     - 946.7
     - 1124.3
     - 123.6
     - 60.8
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
     - 4846
     - 8357
     - 10561
     - 2295
     - 929
     -
     - 0
   * - Ring, stage 0 to 1
     - 672
     - 5264
     - 5871
     - 9757
     - 262
     - 34
     -
     - 0
   * - Ring, stage 1 to 2
     - 672
     - 5264
     - 5871
     - 9757
     - 262
     - 34
     -
     - 0
   * - Ring, stage 2 to 3
     - 672
     - 5264
     - 5871
     - 9757
     - 263
     - 34
     -
     - 0
   * - Turn, stage 3 ring-out to return
     - 672
     - 15901
     - 15563
     - 19606
     - 16196
     - 49949
     - 3881
     - 0
   * - Return, stage 3 to 2
     - 672
     - 15600
     - 13699
     - 17086
     - 12100
     - 55690
     -
     - 0
   * - Return, stage 2 to 1
     - 672
     - 15600
     - 13699
     - 17086
     - 12100
     - 55690
     -
     - 0
   * - Return, stage 1 to 0
     - 672
     - 15600
     - 13699
     - 17086
     - 12100
     - 55690
     -
     - 0
   * - Return, stage 0 to front end
     - 672
     - 4664
     - 12130
     - 6029
     - 6967
     - 9707
     -
     - 0
   * - Key ports, in
     - 290
     - 1703
     - 3491
     - 2946
     - 381
     - 242
     -
     - 0
   * - Key credits and ready, out
     - 4
     - 28
     - 43
     - 34
     - 6
     - 1
     -
     - 0
   * - Result lanes, stage 3 to result registers
     - 144
     - 1025
     - 4636
     - 1141
     - 999
     - 238
     - 141
     - 528
   * - Result lanes, registers to east port
     - 116
     - 510
     - 2236
     - 103
     - 323
     -
     -
     - 0
   * - Config trunk to stations
     - 400
     - 11583
     - 1511
     - 9382
     - 166
     - 4263
     -
     - 0
   * - Config station to front end
     - 35
     - 1264
     - 1243
     - 1864
     - 891
     - 102
     -
     - 46
   * - Config station to stage 0
     - 80
     - 1361
     - 2127
     - 1467
     - 892
     - 566
     -
     - 1
   * - Config station to stage 1
     - 80
     - 1175
     - 2135
     - 1167
     - 858
     - 487
     -
     - 1
   * - Config station to stage 2
     - 80
     - 1201
     - 2112
     - 1251
     - 875
     - 513
     -
     - 1
   * - Config station to stage 3
     - 80
     - 4875
     - 2356
     - 4361
     - 933
     - 567
     -
     - 1
   * - AHB-Lite, in
     - 56
     - 298
     - 303
     - 508
     - 96
     - 36
     -
     - 1
   * - AHB-Lite, out
     - 34
     - 53
     - 38
     - 40
     - 41
     - 8
     -
     - 0

.. END GENERATED BY scripts/bus_table.py
