g1125-handoff-2: the hand-off notes of grade g1125 on top t15
=============================================================

In the working tree at commit 030758d, with the documents of this run and
of run hreadyout-1 not yet committed, on the present databases of grade
g1125: stage r4 and front end r5 (signed off again in run hreadyout-1
against their recorded figures) and top t15 (run hreadyout-1, SIGNOFF PASS
with ``--record``, 30 checks). The views, bus, budget and pin-plan tables,
drop maps and the top's clock arrivals were made again from them for
Hand-off notes, Pin plan tables and Integration notes (every section but
Speed grade g125), as run g1125-handoff-1 made them on t14. Every figure
here is in the files of ``g1125-handoff-2/``, which are compared with
g1125-handoff-1's.

Commands
--------

.. code-block:: sh

   make signoff-own                                            # run hreadyout-1, exit 0
   cp build/flat/signoff/flat_timing_*.tsv runs/g1125-handoff-2/
   make handoff                                                # exit 0, 207 s
   make bus-table FLAT_SOURCE=signoff                          # exit 0, 15 s
   make budget-table FLAT_SOURCE=signoff \
     BUDGET_RUN='run g1125-handoff-2 (stage r4, front end r5, top t15, FLAT_SOURCE=signoff)'  # exit 0
   python3 scripts/budget_table.py --period 888.9 \
     --timing runs/g1125-handoff-2/flat_timing_{slow_func,slow_shift,fast_func,fast_shift}.tsv \
     --source "run g1125-handoff-2 (stage r4, front end r5, top t15, FLAT_SOURCE=signoff), tables runs/g1125-handoff-2/flat_timing_CORNER_MODE.tsv" \
     --out doc/handoff.rst                                     # exit 0
   make pin-plan PIN_PLAN_FE=build/flow/views/lpm_fe/r5/lpm_fe.lef \
     PIN_PLAN_STAGE=build/flow/views/lpm_stage/r4/lpm_stage.lef \
     PIN_PLAN_RUN='top-reset-1 (views of front end r5 and stage r4)'  # exit 0
   cp build/pin_plan/pin_plan.rst doc/pin_plan.rst              # unchanged
   make ir-maps                                                # exit 0

The flat tables are those of ``make signoff-own``'s own flat timing on
these databases (no second ``make flat-timing-all`` was run). Outside make,
as in g1125-handoff-1: the top's clock arrivals are the lines of t15's
final report (``handoff/top_clock_arrival.txt``); ``least_slack.txt`` by
``python3 runs/g125-route-2/handoff/least_slack.py runs/g1125-handoff-2``;
``pin_compare.txt`` by ``runs/g125-handoff-1/pin_compare.py``;
``flat_scan_in.txt`` by ``runs/g1125-handoff-1/flat_scan_in.tcl`` in
``sta -threads 4`` with the settings of ``make flat-timing CORNER=fast
MODE=func FLAT_SOURCE=signoff`` (scratch output folder); ``flat_slew.txt``
holds the session lines of the own checks' flat timing.

Results
-------

* Views (``handoff/handoff.txt``): 30 views in ``build/handoff``, grade
  g1125, check passing; mean clock-to-output as on t14: ``lpm_top`` 612.3 /
  363.1 ps, ``lpm_fe`` 438.5 / 245.1 ps, ``lpm_stage`` 430.2 / 239.4 ps at
  SS / FF. The top's Liberty views carry a combinational arc from
  ``hresetn`` to ``ahb_hreadyout`` (at 5.76 fF: rise 141.4 ps at SS and
  73.7 ps at FF, fall 148.2 ps at SS), beside its ``hclk`` arc.
* Flat timing (``flat_timing_*.tsv``, ``flat_slew.txt``): closed in all
  four sessions. Against g1125-handoff-1's tables only the AHB group's
  rows changed: ``top_port`` hold at SS ``func`` 91.8 to 118.2 ps (now from
  ``u_ahb.data_write`` to ``ahb_hrdata[16]``), at FF ``func`` 47.7 to
  57.5 ps, in ``shift`` 86.3 to 119.1 and 40.6 to 56.9 ps (from
  ``address_taken`` through the new gate); ``top_port`` setup at SS 892.8
  to 892.5 ps; ``port_top`` hold at FF ``shift`` 25.8 to 25.7 ps. Worst
  slew 306.2 ps at SS and 273.2 ps at FF, no pin over its limit; the
  worst of all at FF ``shift`` 4194.7 to 4194.6 ps. ``scan_in[0]`` into
  ``trunk_cmd[67]/SI``: +9.6 ps at FF in ``func``, as on t14
  (``flat_scan_in.txt``).
* Least slack by hop group (``least_slack.txt``): as g1125-handoff-1's but
  the AHB row (setup +892.5 ps, ``shift`` hold +25.7 ps).
* Bus table: the AHB output row only (892.5 / 1089.2 ps setup, 118.2 /
  56.9 ps hold); budget tables: the same values, the source line names
  this run.
* Pin plan (``handoff/pin_plan.txt``): all four hops hold, 672 pairs each,
  largest offset 0.000 um; doc/pin_plan.rst came out unchanged.
* Pins (``pin_compare.txt``): the hand-off LEF of each partition as its
  view; t15's routed DEF has each pin as t14's; t15's hand-off LEF each
  pin as g125v's.
* Drop maps (``ir_maps.txt``): the same worst drops (top 1.74% / 1.72%);
  the top's maps read 278,633 pins (t14: 278,635). The top's two maps
  were written again; the partitions' came out byte for byte.
* Top clock arrivals (``handoff/top_clock_arrival.txt``): as t14's but
  the least ``hclk`` arrival at SS, 161.3 ps (161.4).
