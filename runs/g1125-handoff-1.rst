g1125-handoff-1: the hand-off notes of grade g1125 on top t14
=============================================================

In the working tree, on the present databases of grade g1125 (1.125 GHz,
``clk`` at 888.9 ps): stage r4 and front end r5 (release 1.1's
partitions, rebuilt with their recorded hashes and signed off again in run
top-reset-1) and top t14 (the ECO round of t13 made again in run
top-reset-2, SIGNOFF PASS with ``--record``, 30 checks): ``6_final.odb`` of
each variant under ``build/flow``, sign-off folders ``build/signoff/LEVEL``.
The hand-off views, flat timing, bus, budget and pin-plan tables, drop maps
and the top's clock arrivals were made again from them for Hand-off notes,
Pin plan tables and Integration notes (every section but Speed grade g125).
Every figure here is in the files of ``g1125-handoff-1/``.

The tree was at commit 2c67624 (with ``flow/lpm_top/eco_t14.tcl`` changed
and ``runs/top-reset-2/`` not yet committed) from ``make handoff`` to
``make flat-timing-all``, and at e5ae56d from ``make bus-table`` on; the
two commits between (abadd6c: that change list and run top-reset-2's
record; e5ae56d: README, Releases, Design review) hold no file that these
commands read. The commands ran after ``make signoff-own`` on the same
databases had ended (its log ends with the channel widths, no error), one
or two at a time, with at most 4 threads.

Commands
--------

.. code-block:: sh

   make handoff                                                # exit 0, 218 s
   make flat-timing-all FLAT_SOURCE=signoff NUM_CORES=4        # exit 0, 488 s
   make bus-table FLAT_SOURCE=signoff                          # exit 0, 15 s
   make budget-table FLAT_SOURCE=signoff \
     BUDGET_RUN='run g1125-handoff-1 (stage r4, front end r5, top t14, FLAT_SOURCE=signoff)'  # exit 0
   python3 scripts/budget_table.py --period 888.9 \
     --timing runs/g1125-handoff-1/flat_timing_{slow_func,slow_shift,fast_func,fast_shift}.tsv \
     --source "run g1125-handoff-1 (stage r4, front end r5, top t14, FLAT_SOURCE=signoff), tables runs/g1125-handoff-1/flat_timing_CORNER_MODE.tsv" \
     --out doc/handoff.rst                                     # exit 0
   make pin-plan PIN_PLAN_FE=build/flow/views/lpm_fe/r5/lpm_fe.lef \
     PIN_PLAN_STAGE=build/flow/views/lpm_stage/r4/lpm_stage.lef \
     PIN_PLAN_RUN='top-reset-1 (views of front end r5 and stage r4)'  # exit 0, 1 s
   cp build/pin_plan/pin_plan.rst doc/pin_plan.rst

``make flat-timing-all`` ran its four sessions one after another with 4
threads each. The budget tables were written twice: by the make target
from ``build/flat/signoff``, then by the script from the copies here, so
that the notes name committed files; the tables of both are the same, only
the source line differs. The pin plan was checked on the LEF views of r5
and r4, as run release-1.1 checked it; those views were written in run
top-reset-1, and their LEF files are byte for byte those under the plain
top, ``build/flow/lpm_top/views``.

``make ir-maps`` was not run as a target, since it writes its summary to
``build/signoff/ir_maps.txt``: its loop (flow/signoff.mk) was run in the
shell, with the same ``scripts/ir_map.py`` commands writing
``doc/images/LEVEL_NET_ir.png``, and its lines went to ``ir_maps.txt`` here
(exit 0, 9 s).

Outside make: the top's clock arrivals are the lines of top t14's final
report (``build/flow/lpm_top/logs/asap7/lpm_top/t14/6_report.log``,
``handoff/top_clock_arrival.txt``) and the balance of the partitions'
registers those of t13's clock step, whose tree t14 keeps
(``build/flow/lpm_top/logs/asap7/lpm_top/t13/4_1_cts.log``,
``handoff/top_clock_step.txt``); the least slack of each hop group was
printed by ``python3 runs/g125-route-2/handoff/least_slack.py
runs/g1125-handoff-1`` (``least_slack.txt``); the pins were compared by
``runs/g125-handoff-1/pin_compare.py`` (``pin_compare.txt``) and listed by
group by ``pin_positions.py`` here (``pin_positions.txt``); the flat path
from ``scan_in[0]`` was timed by ``flat_scan_in.tcl`` here, run record-1.1's
diagnostic with t14's first scan register, in ``sta`` with 4 threads and
the settings of ``make flat-timing CORNER=fast MODE=func
FLAT_SOURCE=signoff`` (exit 0, 112 s; ``flat_scan_in.txt``). The top's
sign-off figures are those of ``build/signoff/lpm_top/report.json`` (run
top-reset-2; its summary is runs/top-reset-2/signoff_lpm_top.txt), the
partitions' those of ``build/signoff/lpm_fe`` and ``lpm_stage`` (run
top-reset-1).

Results
-------

Hand-off (``handoff/handoff.txt``): 30 views in
``build/handoff/MANIFEST.json``, grade g1125, check passing; stage r4,
front end r5 and top t14. Mean clock-to-output of the Liberty views:

.. list-table::
   :header-rows: 1

   * - level
     - release-1.1 (top t12)
     - g1125-handoff-1 (top t14)
   * - ``lpm_top``, SS / FF
     - 614.1 / 356.6 ps
     - 612.3 / 363.1 ps
   * - ``lpm_fe``, SS / FF
     - 438.5 / 245.1 ps
     - 438.5 / 245.1 ps
   * - ``lpm_stage``, SS / FF
     - 430.2 / 239.4 ps
     - 430.2 / 239.4 ps

Pins (``pin_compare.txt``): the partitions' LEF abstracts in
``build/handoff`` have every pin on the same layers and rectangles as
their views under ``build/flow/views`` (front end r5, 1728 pins; stage r4,
2778 pins), and those views as the plain top's
``build/flow/lpm_top/views``; the routed DEF of top t14 has each of its
522 pins as in that of top t13, its round's base; t14's hand-off LEF has
each of its 522 pins as in grade g125's top g125u (``build/handoff-g125``).
t12 is no longer built, so t14 was not compared with it. By group
(``pin_positions.txt``), t14's signal pins are where Integration notes,
Physical, puts them (key pins west on M4 at y = 67.404 to 95.532, result
pins east on M4 at y = 23.532 to 34.572, the AHB group and ``hclk`` on
the south edge on M5 at x = 297.900 to 307.692, ``clk`` at 307.788,
``rst_n`` to ``scan_out[1]`` at 307.884 to 308.364, ``scan_in[2]`` to
``scan_in[6]`` at 53.580, 168.492, 294.636, 420.780 and 547.116, each
``scan_out[N]`` 0.096 east).

Flat timing (``flat_timing_*.tsv``, ``flat_slew.txt``): closed in all four
sessions; the four tables are byte for byte those that ``make
signoff-own`` wrote just before on the same databases (run top-reset-2's
own checks). Worst slew 306.2 ps at SS at ``u_fe/_19929_/A1`` (release
1.1's flat worst, the same pin) and 273.2 ps at FF, no pin over its limit.
Least slack by hop group, release-1.1 to g1125-handoff-1 (SS setup, FF
hold, ``func``):

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - ring
     - +280.1 to +266.5 ps (``fe_s0``)
     - +36.6 to +44.9 ps (``fe_s0``)
   * - return
     - +291.0 to +294.5 ps (``s1_s0``)
     - +37.0 (``s2_s1``) to +36.9 ps (``s3_s2``)
   * - key
     - +121.7 to +129.9 ps (``port_fe``)
     - +20.2 to +13.3 ps (``port_fe``)
   * - result
     - +187.3 to +185.5 ps (``top_port``)
     - +10.8 to +3.2 ps (``s3_top``)
   * - config
     - +183.0 (``top_s3``) to +198.3 ps (``top_fe``)
     - +52.8 to +48.1 ps (``top_s1``)
   * - fence
     - +113.6 to +146.1 ps (``fe_top``)
     - +122.4 to +93.4 ps (``fe_top``)
   * - reset
     - +116.3 to +114.3 ps (``top_s3``)
     - +136.8 to +141.4 ps (``top_s1``)
   * - ahb
     - +936.2 (``port_top``) to +892.8 ps (``top_port``)
     - +20.8 to +14.3 ps (``port_top``)

The worst path of all: setup +24.9 ps at SS inside the front end (as in
release 1.1); hold +3.2 ps at FF in ``func``, ``u_stage3``'s
``ring_out[8]`` into result lane 0's ``res_leaf[8]`` (hop ``s3_top``), the
path of the top's own worst hold at sign-off (+1.1 ps), where release
1.1's was +5.4 ps inside the front end. The top's port path from
``scan_in[0]`` into ``trunk_cmd[67]/SI``, through the delay cell of t14's
round, holds by +9.6 ps at FF in ``func`` (``flat_scan_in.txt``; t12's
into ``trunk_cmd[34]`` +10.0 ps in run record-1.1).

Bus table: 21 hops, walk pass 21 cycles and IPv4 43 cycles as before; the
hops through the top's wires changed (result lanes into their registers:
setup +386.5 ps at SS, hold +3.2 ps at FF, against +379.9 and +10.8 ps;
result registers to the east port: longest unrepeated wire 167.3 um,
``net2510``; config trunk: longest unrepeated wire 233.4 um,
``trunk_cmd[57]``; config station to front end setup +198.3 ps at SS).

Budget tables: the least slacks above, by port group; the ``lpm_stage``
``ring_out`` group's least hold is now +3.2 ps at FF (``s3_top``).

Pin plan (``handoff/pin_plan.txt``): all four hops hold, 672 pairs each,
largest offset 0.000 um. Pin plan tables changed only in the header, which
named ``build/views_r3`` of run r3 and now names the views of front end r5
and stage r4 of run top-reset-1.

Drop maps (``ir_maps.txt``): the worst drops are those of the sign-off,
VDD / VSS 0.56% / 0.59% in the stage, 1.07% / 0.98% in the front end and
1.74% / 1.72% at the top, at the front end's pins (release-1.1's figures);
the top's maps read 278,635 pins (release-1.1: 278,792).
``doc/images/lpm_top_VDD_ir.png`` and ``lpm_top_VSS_ir.png`` were written
again with t14's drop; the four partition maps came out byte for byte as
committed.

Top clock arrivals at the top's own registers
(``handoff/top_clock_arrival.txt``, least / mean / most): ``clk`` 395.8 /
451.2 / 497.1 ps at SS and 241.0 / 282.7 / 320.2 ps at FF, ``hclk`` 161.4 /
179.9 / 213.8 ps and 89.3 / 100.8 / 122.5 ps (t12: ``clk`` 422.6 / 460.4 /
507.1 and 253.8 / 286.3 / 325.2 ps). The means equal the ``clock_arrival``
figures of t14's sign-off (451.2, 282.7, 179.9, 100.8 ps). At the end of
t13's clock step the partitions' registers were within 18.0 ps of the
``clk`` mean at SS (``u_fe`` -18.0 ps) and 12.2 ps at FF (``u_stage2``),
and the partitions' mean 7.9 ps after the top's when the spine was built
(``handoff/top_clock_step.txt``).

Sign-off of t14 (``build/signoff/lpm_top/report.json``, run top-reset-2):
setup +47.5 ps at SS, hold +1.1 ps at FF, port-register window 35.4 ps on
``clk`` and 22.4 ps on ``hclk`` at SS, worst slew 300.5 ps
(``place667/A``), IR drop 1.74% / 1.72%, power 307.9 mW (partitions 306.4
mW; the top's own cells internal 0.92, switching 0.53, leakage 0.01 mW,
clock network 1.24 mW), die 92,428.6 um2; frozen against t13 with the
clock tree unchanged. The top's chains (``scan_chains.tsv`` of t14 and the
flush lines of ``make signoff-own``, runs/top-reset-2/own_checks_g1125.txt):
624 flops on ``clk``, not inverted, and 717 on ``hclk``, inverted.

Documents
---------

Hand-off notes (opening paragraph, flat timing prose and least-slack
table, the flat ``scan_in[0]`` path and slew, the budgets' source, the pin
plan and pins; the generated bus and budget tables), Pin plan tables
(header only) and Integration notes (the opening paragraph, Clocks, Scan,
Power, Physical and What was not checked; not Speed grade g125) now give
these figures. Checks after the edits: ``make check-handoff`` exit 0
(4 s), ``make check-bus-table`` exit 0 (19 s, all six cases and the
database case), ``make check-pin-plan`` exit 0 (10 s); the three
documents parse with docutils 0.19 without a message (the project has no
document build).

Not done here
-------------

The release run of these databases; a comparison of t14's views with
t12's (t12 is not built); the route pictures (t14's was drawn in run
top-reset-2). README links ``doc/images/lpm_top_VDD_ir.png`` as top t12's
drop map; the picture is now t14's, and README was not changed here.
Hand-off notes, speed grade g125 names these notes "Hand-off notes
(release 1.1)"; not changed here.
