Hand-off notes, speed grade g125
================================

These notes go to the NPU top with the views of the 1.25 GHz speed grade
(release 1.2, ``SPEED_GRADE=g125``: ``clk`` at 800 ps in ``func``; Speed
grade g125). The grade's levels are the stage g125, the front end g125e and
the top g125v. They give the grade's views, flat timing, partition budgets,
pin plan and bus table. Where they say nothing, Hand-off notes (grade
g1125) holds for the grade too: the flat timing's method and path groups, the
form of the budgets and of the pin plan. Every table and figure here comes
from the routed and signed-off databases of the grade in the working
tree: stage g125, front end g125e and top g125v (the functional round on
g125u that holds ``ahb_hreadyout`` high in reset), each signed off in run
hreadyout-1 (the partitions against their recorded figures, the top with
``--record``), unless it names another run; the views and tables were
made from them in the working tree in run g125-handoff-2
(runs/g125-handoff-2/).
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

On the grade's databases the Liberty views' mean clock-to-output is 613.5 ps
at SS and 360.2 ps at FF for ``lpm_top`` (release 1.1: 614.1 and 356.6),
425.6 and 239.5 ps for ``lpm_fe`` and 451.4 and 250.2 ps for ``lpm_stage``
(runs/g125-handoff-2/handoff/handoff.txt; g125u's the same, run
g125-handoff-1). As in release 1.1, the SS and
FF SPEF of a level are one extraction, and no view was compared with the
layout's own timing by a check of sign-off.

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
group, with its hop and corner, from runs/g125-handoff-2/flat_timing_*.tsv
(``least_slack.py`` in runs/g125-route-2/handoff/ reads them):

.. list-table:: Least slack by hop group, speed grade g125 (SS and FF)
   :header-rows: 1

   * - hop group
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - ring
     - +194.1 ps (``fe_s0``, SS)
     - +49.0 ps (``s2_s3``, FF)
     - +9394.1 ps (``fe_s0``, SS)
     - +64.2 ps (``s2_s3``, FF)
   * - return
     - +217.2 ps (``s0_fe``, SS)
     - +41.1 ps (``s1_s0``, FF)
     - +9480.8 ps (``s1_s0``, SS)
     - +63.4 ps (``s0_fe``, FF)
   * - key
     - +23.8 ps (``port_fe``, SS)
     - +2.8 ps (``port_fe``, FF)
     - +4118.6 ps (``port_fe``, SS)
     - +16.8 ps (``port_fe``, FF)
   * - result
     - +116.7 ps (``top_port``, SS)
     - +13.4 ps (``s3_top``, FF)
     - +4286.1 ps (``top_port``, SS)
     - +56.8 ps (``s3_top``, FF)
   * - config
     - +155.6 ps (``top_s3``, SS)
     - +39.9 ps (``top_s1``, FF)
     - +9376.9 ps (``top_s3``, SS)
     - +80.9 ps (``top_s0``, FF)
   * - fence
     - +55.5 ps (``fe_top``, SS)
     - +101.9 ps (``fe_top``, FF)
     - +9255.5 ps (``fe_top``, SS)
     - +101.9 ps (``fe_top``, FF)
   * - reset
     - +88.0 ps (``top_s3``, SS)
     - +137.2 ps (``top_s1``, FF)
     - +9288.0 ps (``top_s3``, SS)
     - +137.2 ps (``top_s1``, FF)
   * - ahb
     - +894.0 ps (``top_port``, SS)
     - +14.8 ps (``port_top``, FF)
     - +3999.6 ps (``top_port``, SS)
     - +28.3 ps (``port_top``, FF)

The narrowest window is the key inputs': the two buffers of the top's
ECO round g125u at ``u_fe/clk`` (run top-reset-1) delay the front end's
registers towards the top's mean clock arrival, against which the key
ports' 400 ps count; that gives setup and takes hold, and +23.8 ps of
setup at SS (``key0_vld`` into the enable of the front end's clock gate
``_30851_``) and +2.8 ps of hold at FF from ``key0_vld`` are left. The
worst path of the flat sessions outside the hop groups lies inside stage
3: setup +17.5 ps at SS, from a lane's node register into the enable of
clock gate ``_19221_`` (the stage's own worst at sign-off, +2.5 ps, is
``cfg_vld`` into the enable of ``_19247_``, timed against its budget).
The worst hold of the flat sessions is +0.5 ps at FF in both modes,
inside the top, from ``u_queue.read_phase[1]`` into
``u_queue.read_gray[0]``; the top's own sign-off finds the same path, at
+0.5 ps, its worst hold.

Flat timing also judges the slew at every pin of the flat netlist against
its Liberty limit, so that a net crossing a boundary is judged at its far
end too (Design review, G6): the worst is 317.2 ps at SS and 315.2 ps at
FF, both at ``u_fe/_21948_/A1``, inside the front end, where its own
sign-off finds its worst, and no pin is over 320 ps in any session
(runs/g125-handoff-2/flat_slew.txt).

Partition budgets
-----------------

The budgets keep release 1.1's form at the grade: 55% of the period outside
each partition port (440 ps at 800 ps), in ``shift`` 55% of 10 ns, and on
the ring and return hops a minimum input delay of 16.0 ps (2% of the
period; 17.8 ps at 888.9 ps) and an output that must not leave before
35.6 ps, as at release 1.1; the ring and return hops keep at least
+41.1 ps of hold at FF flat (``s1_s0``), so neither minimum is passed on
the grade's trees. The derivation is in Design review, row G4: each ring
and return hop has 194 to 339 ps of setup slack whole at SS, so no hop
needs more than its 55%, and the stage's tightest path inside the
partition closes within its 45%. The key ports take the coprocessor's own
400 ps as in release 1.1. ``make budget-table SPEED_GRADE=g125`` writes
the tables below from the grade's flat timing; here
``scripts/budget_table.py`` wrote them from the copies of run
g125-handoff-2's flat tables in runs/g125-handoff-2, so that they name
committed files.

.. BEGIN GENERATED BY scripts/budget_table.py

Generated by ``scripts/budget_table.py`` from run g125-handoff-2 (stage g125, front end g125e, top g125v, FLAT_SOURCE=signoff), tables runs/g125-handoff-2/flat_timing_CORNER_MODE.tsv; do not edit by hand.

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
     - +23.8 / +4118.6
     - +2.8 / +16.8
   * - ``key*_crd``, ``key*_rdy``
     - out
     - 400.0 / 5500
     - 0
     - fe_port
     - +115.7 / +4220.8
     - +81.8 / +67.8
   * - ``lane_out``
     - out
     - 440.0 (55%) / 5500
     - -35.6
     - fe_s0
     - +194.1 / +9394.1
     - +51.2 / +95.2
   * - ``ret_in``
     - in
     - 440.0 (55%) / 5500
     - +16.0
     - s0_fe
     - +217.2 / +9492.9
     - +43.1 / +63.4
   * - ``cfg_*``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_fe
     - +171.2 / +9476.7
     - +106.1 / +106.1
   * - ``rst_n``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_fe
     - +206.0 / +9406.0
     - +161.5 / +161.5
   * - ``fence_done``
     - out
     - 440.0 (55%) / 5500
     - 0
     - fe_top
     - +55.5 / +9255.5
     - +101.9 / +101.9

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
     - +194.1 / +9394.1
     - +49.0 / +64.2
   * - ``ring_out``
     - out
     - 440.0 (55%) / 5500
     - -35.6
     - s0_s1, s1_s2, s2_s3, s3_turn, s3_top
     - +259.7 / +9519.1
     - +13.4 / +56.8
   * - ``ret_in``
     - in
     - 440.0 (55%) / 5500
     - +16.0
     - s3_turn, s3_s2, s2_s1, s1_s0
     - +229.9 / +9480.8
     - +41.1 / +77.6
   * - ``ret_out``
     - out
     - 440.0 (55%) / 5500
     - -35.6
     - s3_s2, s2_s1, s1_s0, s0_fe
     - +217.2 / +9480.8
     - +41.1 / +63.4
   * - ``cfg_*``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +155.6 / +9376.9
     - +39.9 / +80.9
   * - ``rst_n``
     - in
     - 440.0 (55%) / 5500
     - 0
     - top_s0, top_s1, top_s2, top_s3
     - +88.0 / +9288.0
     - +137.2 / +137.2

.. END GENERATED BY scripts/budget_table.py

Pin plan
--------

The pin plan is release 1.1's (Hand-off notes, Pin plan), with one change:
at the grade the front end's M5 straps are 2.7 um apart (Floorplans), so the
front end's south-edge pins on M5 take other free slots between them. The
hop pins on the east and west edges are where release 1.1 has them.

``make pin-plan SPEED_GRADE=g125`` checks the plan on the partitions' LEF
views (by default those under the grade's plain top,
``build/flow/lpm_top/views-g125``; the front end's ECO round g125e moves no
pin) and writes ``build/pin_plan-g125/pin_plan.rst``. On the views of front end
g125e and stage g125 all four hops hold, 672 pairs each, with no offset
(runs/g125-handoff-2/handoff/pin_plan.txt). The generated tables of every
edge's pin groups are in Pin plan tables, speed grade g125
(doc/pin_plan_g125.rst, a copy of the generated file). Against release
1.1's partition views (front end r5, stage r4), the front end's
``cfg_vld``, ``cfg_addr`` and ``cfg_wdata`` pins (70 pins) sit 0.5 to 1.5
um further west on the south edge, and every other pin of both partitions
has the same layer and rectangle; each of ``lpm_top``'s 522 pins has the
same layer and rectangle in top g125u as in top t13 of grade g1125, the
base of its round t14 (the partitions' LEF views and the tops' routed DEF
compared pin by pin, runs/g125-handoff-1/pin_compare.txt), and in g125v as
in g125u (runs/g125-handoff-2/pin_compare.txt).

Bus table
---------

.. BEGIN GENERATED BY scripts/bus_table.py

Generated by ``scripts/bus_table.py`` (``make bus-table STAGE_VARIANT=g125
FE_VARIANT=g125e TOP_VARIANT=g125v FLAT_SOURCE=signoff``); do not edit by
hand.

Layout figures: ``scripts/bus_table.tcl`` on the front end's variant g125e
(``build/flow/lpm_fe/results/asap7/lpm_fe/g125e/6_final.odb``), the stage's
variant g125
(``build/flow/lpm_stage/results/asap7/lpm_stage/g125/6_final.odb``) and the
top's variant g125v
(``build/flow/lpm_top/results/asap7/lpm_top/g125v/6_final.odb``), from the
routed wires of each net.

Flat timing: ``scripts/flat_timing.tcl``, FLAT_SOURCE=signoff, extracted
parasitics, propagated clocks, at the slow (SS) and fast (FF) corners in the
func and shift modes, tables
``build/flat-g125/signoff/flat_timing_slow_func.tsv`` (2026-12-27 07:00),
``build/flat-g125/signoff/flat_timing_slow_shift.tsv`` (2026-12-27 07:01),
``build/flat-g125/signoff/flat_timing_fast_func.tsv`` (2026-12-27 07:04),
``build/flat-g125/signoff/flat_timing_fast_shift.tsv`` (2026-12-27 07:06), on
the netlists ``build/signoff/lpm_top-g125/layout/final.v``,
``build/signoff/lpm_fe-g125/layout/final.v``,
``build/signoff/lpm_stage-g125/layout/final.v``, exported by the sign-off from
``build/flow/lpm_top/results/asap7/lpm_top/g125v/6_final.odb``,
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
     - 194.1
     - 452.0
     - 110.7
     - 51.2
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 0 to 1
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage0/ring_out[] (672) at x 214.4 to 225.0, y 54.1 to 108.7; capture 668 u_stage1/ring_r[] (360), u_stage1/g_lane[].lane_nibbles[] (256) and 2 other groups at x 236.4 to 247.8, y 54.1 to 108.7
     - 40.5 um, net ring_in[19] in u_stage1, 1 sink; 4 to 10 buffers a path, BUFx2_R 2626, BUFx2_L 1352
     - 338.6
     - 528.6
     - 107.5
     - 57.0
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 1 to 2
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage1/ring_out[] (672) at x 340.5 to 351.1, y 54.1 to 108.7; capture 668 u_stage2/ring_r[] (360), u_stage2/g_lane[].lane_nibbles[] (256) and 2 other groups at x 362.6 to 373.9, y 54.1 to 108.7
     - 40.5 um, net ring_in[19] in u_stage2, 1 sink; 4 to 10 buffers a path, BUFx2_R 2626, BUFx2_L 1352
     - 319.1
     - 530.8
     - 129.2
     - 56.3
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Ring, stage 2 to 3
     - M4, M3, M2, M5 (in the top M4)
     - launch 672 u_stage2/ring_out[] (672) at x 466.6 to 477.3, y 54.1 to 108.7; capture 668 u_stage3/ring_r[] (360), u_stage3/g_lane[].lane_nibbles[] (256) and 2 other groups at x 488.7 to 500.1, y 54.1 to 108.7
     - 40.5 um, net ring_in[19] in u_stage3, 1 sink; 4 to 10 buffers a path, BUFx2_R 2626, BUFx2_L 1352
     - 333.6
     - 538.1
     - 117.4
     - 49.0
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Turn, stage 3 ring-out to return
     - M6, M4, M3, M5, M2, M7 (in the top M5, M3, M7, M4, M6, M2)
     - launch 672 u_stage3/ring_out[] (672) at x 592.8 to 603.4, y 54.1 to 108.7; capture 668 u_stage3/ret_out[] (668) at x 488.6 to 498.6, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage3, 1 sink; 3 to 7 buffers a path, BUFx2_R 1061, BUFx2_L 677
     - 315.8
     - 514.0
     - 141.7
     - 73.6
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 3 to 2
     - M6, M4, M2, M3, M5 (in the top M6)
     - launch 672 u_stage3/ret_out[] (672) at x 488.6 to 498.6, y 16.9 to 146.2; capture 668 u_stage2/ret_out[] (668) at x 362.4 to 372.5, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage2, 1 sink; 3 to 7 buffers a path, BUFx2_R 977, BUFx2_L 677
     - 239.8
     - 475.4
     - 91.4
     - 50.3
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 2 to 1
     - M6, M4, M2, M3, M5 (in the top M6)
     - launch 672 u_stage2/ret_out[] (672) at x 362.4 to 372.5, y 16.9 to 146.2; capture 668 u_stage1/ret_out[] (668) at x 236.3 to 246.3, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage1, 1 sink; 3 to 7 buffers a path, BUFx2_R 977, BUFx2_L 677
     - 251.6
     - 482.8
     - 76.7
     - 43.0
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 1 to 0
     - M6, M4, M2, M3, M5 (in the top M6)
     - launch 672 u_stage1/ret_out[] (672) at x 236.3 to 246.3, y 16.9 to 146.2; capture 668 u_stage0/ret_out[] (668) at x 110.1 to 120.2, y 16.9 to 146.2
     - 192.0 um, net net120 in u_stage0, 1 sink; 3 to 7 buffers a path, BUFx2_R 977, BUFx2_L 677
     - 229.9
     - 483.3
     - 96.9
     - 41.1
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Return, stage 0 to front end
     - M3, M6, M5, M4, M2 (in the top M6)
     - launch 672 u_stage0/ret_out[] (672) at x 110.1 to 120.2, y 16.9 to 146.2; capture 668 u_fe/u_side0.push_rec[] (142), u_fe/u_side1.push_rec[] (142) and 6 other groups at x 88.3 to 100.1, y 19.8 to 144.6
     - 76.2 um, net ret_in[284] in u_fe, 1 sink; 4 to 10 buffers a path, BUFx2_R 2918, BUFx2_L 1352
     - 217.2
     - 502.5
     - 126.1
     - 43.1
     - 1 (8 of 676 paths end at logic or a clock gate, not counted); specification 1
   * - Key ports, in
     - M3, M4, M2, M5, M6 (in the top M2, M4, M3)
     - launch at the ports; capture 288 u_fe/u_port0.in_q[] (144), u_fe/u_port1.in_q[] (144) at x 6.4 to 13.9, y 58.4 to 107.0
     - 19.8 um, net net1224 in u_fe, 2 sinks; 4 to 7 buffers a path, BUFx2_R 1305, BUFx2_L 569
     - 23.8
     - 197.8
     - 58.1
     - 2.8
     - 1 (4 of 292 paths end at logic or a clock gate, not counted); specification 1
   * - Key credits and ready, out
     - M3, M4, M2, M5 (in the top M2, M4, M3)
     - launch 3 u_fe/u_port0.key_crd (1), u_fe/u_port1.key_rdy (1) and 1 other group at x 13.4 to 17.1, y 69.8 to 79.8; capture at the ports
     - 38.2 um, net net1902 in u_fe, 9 sinks; 3 to 4 buffers a path, BUFx2_L 9, INVx1_R 2
     - 115.7
     - 218.2
     - 125.9 (shift)
     - 67.8 (shift)
     - 0
   * - Result lanes, stage 3 to result registers
     - M3, M5, M4, M2, M6 (in the top M3, M5, M4, M6, M2, M7)
     - launch 144 u_stage3/ring_out[] (144) at x 593.1 to 602.9, y 54.7 to 101.1; capture 96 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) at x 609.3 to 611.6, y 27.7 to 75.7
     - 77.5 um, net ring_out[510] in u_stage3, 1 sink; 2 to 6 buffers a path, BUFx2_R 341, INVx1_R 252
     - 259.7
     - 526.9
     - 49.1
     - 13.4
     - 1 (156 of 252 paths end at logic or a clock gate, not counted); specification 1
   * - Result lanes, registers to east port
     - M3, M2, M5, M4 (in the top M3, M2, M5, M4)
     - launch 116 g_result[].u_result.res_leaf[] (56), g_result[].u_result.res_tag[] (40) and 2 other groups at x 581.8 to 612.5, y 12.6 to 75.7; capture at the ports
     - 47.2 um, net _0097_ in the top, 2 sinks; 2 to 2 buffers a path, INVx1_R 116, BUFx2_L 116
     - 116.7
     - 216.8
     - 87.4
     - 43.1
     - 0
   * - Config trunk to stations
     - M2, M4, M6, M3 (in the top M2, M4, M6, M3)
     - launch 79 trunk_cmd[] (79) at x 272.9 to 357.9, y 5.5 to 12.0; capture 400 station_wdata[] (320), station_addr[] (75) and 1 other group at x 82.8 to 481.1, y 8.0 to 12.6
     - 227.9 um, net trunk_cmd[58] in the top, 4 sinks; 1 to 9 buffers a path, INVx3_R 390, BUFx2_R 380
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - not a hop of the flat timing
     - 1 (5 of 400 paths end at logic or a clock gate, not counted)
   * - Config station to front end
     - M4, M2, M3, M5 (in the top M4, M2, M3, M5, M6)
     - launch 35 station_wdata[] (28), station_addr[] (6) and 1 other group at x 82.8 to 141.7, y 9.9 to 12.6; capture 34 u_fe/cfg_root_q[] (28), u_fe/cfg_entry_q[] (4) and 1 other group at x 47.0 to 50.4, y 63.0 to 68.2
     - 62.2 um, net _0296_ in the top, 2 sinks; 3 to 5 buffers a path, BUFx2_R 104, INVx1_R 36
     - 171.2
     - 462.6
     - 219.8
     - 106.1
     - 1 (2 of 36 paths end at logic or a clock gate, not counted)
   * - Config station to stage 0
     - M3, M4, M2, M5, M6 (in the top M4, M2, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 161.4 to 186.2, y 8.0 to 12.0; capture 79 u_stage0/cfg_wdata_q[] (64), u_stage0/cfg_addr_q[] (15) at x 137.7 to 217.9, y 17.7 to 83.8
     - 101.2 um, net cfg_wdata[15] in u_stage0, 1 sink; 2 to 7 buffers a path, BUFx2_R 272, INVx1_R 81
     - 279.4
     - 506.8
     - 139.2
     - 77.8
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 1
     - M3, M4, M2, M5, M6 (in the top M4, M3, M2, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 267.1 to 292.0, y 8.0 to 12.0; capture 79 u_stage1/cfg_wdata_q[] (64), u_stage1/cfg_addr_q[] (15) at x 263.8 to 344.0, y 17.7 to 83.8
     - 102.8 um, net cfg_wdata[15] in u_stage1, 1 sink; 2 to 7 buffers a path, BUFx2_R 272, INVx1_R 81
     - 227.2
     - 437.1
     - 100.2
     - 39.9
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 2
     - M3, M2, M4, M5, M6 (in the top M2, M4, M3, M5, M6)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 394.9 to 416.4, y 9.0 to 12.0; capture 79 u_stage2/cfg_wdata_q[] (64), u_stage2/cfg_addr_q[] (15) at x 390.0 to 470.2, y 17.7 to 83.8
     - 102.8 um, net cfg_wdata[15] in u_stage2, 1 sink; 2 to 7 buffers a path, BUFx2_R 272, INVx1_R 81
     - 273.1
     - 495.3
     - 137.9
     - 69.8
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - Config station to stage 3
     - M2, M4, M3, M5, M6 (in the top M2, M4, M3, M6, M5)
     - launch 80 station_wdata[] (64), station_addr[] (15) and 1 other group at x 438.3 to 481.1, y 10.4 to 12.3; capture 79 u_stage3/cfg_wdata_q[] (64), u_stage3/cfg_addr_q[] (15) at x 516.1 to 596.3, y 17.7 to 83.8
     - 139.6 um, net cfg_addr[3] in u_stage3, 1 sink; 2 to 8 buffers a path, BUFx2_R 272, BUFx2_L 84
     - 155.6
     - 444.4
     - 271.0
     - 141.7
     - 1 (2 of 81 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, in
     - M4, M3, M2, M5, M6 (in the top M4, M3, M2, M5, M6)
     - launch at the ports; capture 15 u_ahb.data_address[] (14), u_ahb.data_write (1) at x 293.6 to 303.3, y 0.9 to 2.3
     - 24.9 um, net net1044 in the top, 3 sinks; 1 to 4 buffers a path, BUFx2_R 222, BUFx12f_L 130
     - 917.1
     - 1119.3
     - 35.0
     - 14.8
     - 1 (123 of 138 paths end at logic or a clock gate, not counted)
   * - AHB-Lite, out
     - M4, M3, M5, M2 (in the top M4, M3, M5, M2)
     - launch at logic; capture at the ports
     - 14.9 um, net net878 in the top, 1 sink; 0 to 2 buffers a path, BUFx2_L 11, INVx1_R 2
     - 894.0
     - 1092.9
     - 115.5 (shift)
     - 55.7 (shift)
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
     - 15908
     - 16490
     - 19620
     - 16352
     - 49889
     - 3573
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
     - 1745
     - 3472
     - 2903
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
     - 879
     - 4103
     - 1273
     - 1407
     - 332
     - 67
     - 528
   * - Result lanes, registers to east port
     - 116
     - 487
     - 2187
     - 98
     - 279
     -
     -
     - 0
   * - Config trunk to stations
     - 400
     - 10449
     - 1418
     - 10290
     - 236
     - 5929
     - 0
     - 0
   * - Config station to front end
     - 35
     - 1423
     - 1233
     - 1728
     - 885
     - 47
     -
     - 46
   * - Config station to stage 0
     - 80
     - 1277
     - 2128
     - 1352
     - 885
     - 546
     -
     - 1
   * - Config station to stage 1
     - 80
     - 1164
     - 2163
     - 1245
     - 868
     - 494
     -
     - 1
   * - Config station to stage 2
     - 80
     - 1305
     - 2146
     - 1248
     - 852
     - 507
     -
     - 1
   * - Config station to stage 3
     - 80
     - 4345
     - 2343
     - 4098
     - 926
     - 698
     - 0
     - 1
   * - AHB-Lite, in
     - 56
     - 318
     - 439
     - 584
     - 102
     - 36
     - 0
     - 1
   * - AHB-Lite, out
     - 34
     - 21
     - 35
     - 83
     - 31
     - 0
     - 0
     - 0

.. END GENERATED BY scripts/bus_table.py
