g125-handoff-1: the grade's hand-off notes on top g125u
=======================================================

In the working tree at commit 98871a5 (the tree also held an uncommitted
change to flow/lpm_top/eco_t14.tcl, which none of these commands reads), on
the grade's present databases: stage g125, front end g125e and top g125u,
each routed and signed off in run top-reset-1 (``6_final.odb`` of each
variant under ``build/flow``, sign-off folders ``build/signoff/LEVEL-g125``).
The grade's hand-off views, flat timing, bus, budget and pin-plan tables,
drop maps and the top's clock arrivals were made again from them for
Hand-off notes, speed grade g125, its Pin plan tables and Integration
notes, Speed grade g125. Every figure here is in the files of
``g125-handoff-1/``.

Commands
--------

.. code-block:: sh

   make handoff SPEED_GRADE=g125                                          # 211 s
   make flat-timing-all SPEED_GRADE=g125 FLAT_SOURCE=signoff NUM_CORES=4  # exit 0, 475 s
   make bus-table SPEED_GRADE=g125 FLAT_SOURCE=signoff                    # exit 0, 15 s
   make budget-table SPEED_GRADE=g125 FLAT_SOURCE=signoff \
     BUDGET_RUN='run g125-handoff-1 (stage g125, front end g125e, top g125u, FLAT_SOURCE=signoff)'  # exit 0
   python3 scripts/budget_table.py --period 800.0 \
     --timing runs/g125-handoff-1/flat_timing_{slow_func,slow_shift,fast_func,fast_shift}.tsv \
     --source "run g125-handoff-1 (stage g125, front end g125e, top g125u, FLAT_SOURCE=signoff), tables runs/g125-handoff-1/flat_timing_CORNER_MODE.tsv" \
     --out doc/handoff_g125.rst                                           # exit 0
   make pin-plan SPEED_GRADE=g125 PIN_PLAN_FE=build/flow/views/lpm_fe/g125e/lpm_fe.lef \
     PIN_PLAN_STAGE=build/flow/views/lpm_stage/g125/lpm_stage.lef \
     PIN_PLAN_RUN='top-reset-1 (views of front end g125e and stage g125)'  # exit 0
   cp build/pin_plan-g125/pin_plan.rst doc/pin_plan_g125.rst
   make ir-maps SPEED_GRADE=g125                                          # exit 0, 7 s

``make flat-timing-all`` ran its four sessions one after another with 4
threads each. The budget tables were written twice: by the make target
from ``build/flat-g125/signoff``, then by the script from the copies here,
so that the notes name committed files; the tables of both are the same,
only the source line differs. The pin plan's views are those that run
top-reset-1 wrote (``handoff/pin_plan.txt`` gives the command and its
lines); their LEF files are byte for byte those under the grade's plain
top, ``build/flow/lpm_top/views-g125``.

Outside make: the top's clock arrivals are the lines of top g125u's final
report (``build/flow/lpm_top/logs/asap7/lpm_top/g125u/6_report.log``,
``handoff/top_clock_arrival.txt``); the least slack of each hop group was
printed by ``python3 runs/g125-route-2/handoff/least_slack.py
runs/g125-handoff-1``; the pins were compared by ``pin_compare.py`` here
(``pin_compare.txt``).

Results
-------

Hand-off (``handoff/handoff.txt``): 30 views in
``build/handoff-g125/MANIFEST.json``, grade g125, check passing; stage
g125, front end g125e and top g125u. Mean clock-to-output of the Liberty
views:

.. list-table::
   :header-rows: 1

   * - level
     - g125-route-2 (top g125e)
     - g125-handoff-1 (top g125u)
   * - ``lpm_top``, SS / FF
     - 634.8 / 373.2 ps
     - 613.5 / 360.2 ps
   * - ``lpm_fe``, SS / FF
     - 425.6 / 239.5 ps
     - 425.6 / 239.5 ps
   * - ``lpm_stage``, SS / FF
     - 451.4 / 250.2 ps
     - 451.4 / 250.2 ps

The partitions' LEF abstracts in ``build/handoff-g125`` have every pin on
the same layers and rectangles as their views under ``build/flow/views``.

Flat timing (``flat_timing_*.tsv``, ``flat_slew.txt``): closed in all four
sessions, worst slew 317.2 ps at SS and 315.2 ps at FF at
``u_fe/_21948_/A1``, no pin over its limit. The four tables are byte for
byte those of run top-reset-1's own checks (runs/top-reset-1/flat_g125).
Least slack by hop group, g125-route-2 to g125-handoff-1 (SS setup, FF
hold, ``func``):

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - ring
     - +181.2 to +194.1 ps (``fe_s0``)
     - +44.6 to +49.0 ps (``s2_s3``)
   * - return
     - +224.7 (``s1_s0``) to +217.2 ps (``s0_fe``)
     - +35.0 (``s0_fe``) to +41.1 ps (``s1_s0``)
   * - key
     - +30.5 to +23.8 ps (``port_fe``)
     - +0.1 to +2.8 ps (``port_fe``)
   * - result
     - +91.8 to +116.7 ps (``top_port``)
     - +12.0 to +13.4 ps (``s3_top``)
   * - config
     - +134.3 to +155.6 ps (``top_s3``)
     - +46.4 to +39.9 ps (``top_s1``)
   * - fence
     - +74.8 to +55.5 ps (``fe_top``)
     - +93.4 to +101.9 ps (``fe_top``)
   * - reset
     - +56.7 to +88.0 ps (``top_s3``)
     - +140.1 to +137.2 ps (``top_s1``)
   * - ahb
     - +932.2 (``port_top``) to +893.9 ps (``top_port``)
     - +17.5 to +14.8 ps (``port_top``)

The worst path of all: setup +17.5 ps at SS inside stage 3 (as before);
hold +0.5 ps at FF in both modes, ``u_queue.read_phase[1]`` into
``u_queue.read_gray[0]`` inside the top, the path of the top's own
sign-off hold (+0.5 ps), where g125-route-2's was the key input's +0.1 ps.
Ring and return hops: setup 194.1 to 338.6 ps at SS, hold at least +41.1
ps at FF (``s1_s0``).

Bus table: 21 hops, walk pass 21 cycles and IPv4 43 cycles as before; the
hops through the top's wires changed (result lanes into their registers
setup +259.7 ps, hold +13.4 ps at FF; config station to stage 1 setup
+227.2 ps, hold +39.9 ps at FF; the top's trunk's longest unrepeated wire
227.9 um, ``trunk_cmd[58]``).

Pin plan (``handoff/pin_plan.txt``): all four hops hold, 672 pairs each,
largest offset 0.000 um; the generated tables are those of run
g125-route-1 but for the run named in their header.

Pins (``pin_compare.txt``): the front end g125e against r5 differs in 70
pins (``cfg_vld``, 16 of ``cfg_addr``, 53 of ``cfg_wdata``), each 0.480 to
1.536 um further west; the stage g125 against r4 in none; the routed DEF
of top g125u against that of top t13 (the base of round t14) in none of
its 522 pins.

Drop maps (``ir_maps.txt``): the worst drops are those of the sign-off,
VDD / VSS 0.71% / 0.72% in the stage, 0.52% / 0.89% in the front end and
1.57% / 1.69% at the top, at the front end's pins; the top's maps read
278,280 pins (g125e: 278,554). ``doc/images/g125/*_ir.png`` were written
again.

Top clock arrivals at the top's own registers
(``handoff/top_clock_arrival.txt``, least / mean / most): ``clk`` 411.3 / 456.8 / 537.1 ps at SS and 249.6 /
288.2 / 346.6 ps at FF, ``hclk`` 163.5 / 179.8 / 210.3 ps and 90.0 / 100.9 /
120.1 ps. The port-register window of top g125u in its sign-off of run
top-reset-1 is 27.9 ps on ``clk`` and 16.2 ps on ``hclk`` at SS (its
``clocks`` check in ``build/signoff/lpm_top-g125/report.json``; the same
in runs/top-reset-1/eco_g125u.tsv).

Documents
---------

Hand-off notes, speed grade g125 (prose and the generated bus and budget
tables), Pin plan tables, speed grade g125 (header only) and Integration
notes, Speed grade g125 (the top's figures: clock arrivals, port-register
window, power 334.2 mW, the top's two scan chains of 624 and 717 flops,
clock-to-output; and, under What was not checked, the grade's small
margins) now give these figures. Checks after the edits:
``make check-handoff SPEED_GRADE=g125`` exit 0 (3 s), ``make
check-pin-plan SPEED_GRADE=g125`` exit 0 (7 s); the three documents parse
with docutils without a warning (the project has no document build).

``make check-bus-table SPEED_GRADE=g125`` exited with status 2 (17 s): its
case ``truncated_at_line.tsv`` stopped on the generator's age test
("tests/cases/bus_table/truncated_at_line.tsv is older than
build/signoff/lpm_top-g125/layout/final.v") before the message that the
case expects ("the flat timing has no"), since the case file is older than
the top's sign-off netlist of run top-reset-1. A copy of the case with a
new time stopped with the expected message, and the later cases
(``missing_timing.tsv``, ``layout_short_path.tsv``,
``spec_no_walk_bound.rst``, ``not_a_database.odb``), run by hand, each
stopped with theirs. The generator was not changed; the check now copies
its two timing cases into its check folder before it runs them (the
check's own file, flow/flat.mk), and ``make check-bus-table
SPEED_GRADE=g125`` run again passes all six cases and the database case
(exit 0).

Not done here
-------------

The grade's release run; the hand-off and tables of grade g1125 (top t14);
the route pictures (made in run top-reset-1); a comparison of the top's
hand-off LEF abstract with release 1.1's (``build/handoff`` is not in the
tree; the top was compared by its routed DEF with t13 instead). Speed
grade g125 (its ECO rounds and Results) and the release 1.1 sections of
Integration notes (Scan: 623 and 713 flops at the top) still describe the
earlier tops.
