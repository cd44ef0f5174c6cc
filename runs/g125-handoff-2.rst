g125-handoff-2: the grade's hand-off notes on top g125v
=======================================================

In the working tree at commit 030758d, with the documents of this run and
of run hreadyout-1 not yet committed, on the grade's present databases:
stage g125 and front end g125e (signed off again in run hreadyout-1
against their recorded figures) and top g125v (run hreadyout-1, SIGNOFF
PASS with ``--record``, 30 checks). The grade's views, bus, budget and
pin-plan tables, drop maps and the top's clock arrivals were made again
for Hand-off notes, speed grade g125, its Pin plan tables and Integration
notes, Speed grade g125, as run g125-handoff-1 made them on g125u. Every
figure here is in the files of ``g125-handoff-2/``.

Commands
--------

.. code-block:: sh

   make signoff-own SPEED_GRADE=g125                                      # run hreadyout-1, exit 0
   cp build/flat-g125/signoff/flat_timing_*.tsv runs/g125-handoff-2/
   make handoff SPEED_GRADE=g125                                          # exit 0
   make bus-table SPEED_GRADE=g125 FLAT_SOURCE=signoff                    # exit 0
   make budget-table SPEED_GRADE=g125 FLAT_SOURCE=signoff \
     BUDGET_RUN='run g125-handoff-2 (stage g125, front end g125e, top g125v, FLAT_SOURCE=signoff)'  # exit 0
   python3 scripts/budget_table.py --period 800.0 \
     --timing runs/g125-handoff-2/flat_timing_{slow_func,slow_shift,fast_func,fast_shift}.tsv \
     --source "run g125-handoff-2 (stage g125, front end g125e, top g125v, FLAT_SOURCE=signoff), tables runs/g125-handoff-2/flat_timing_CORNER_MODE.tsv" \
     --out doc/handoff_g125.rst                                           # exit 0
   make pin-plan SPEED_GRADE=g125 PIN_PLAN_FE=build/flow/views/lpm_fe/g125e/lpm_fe.lef \
     PIN_PLAN_STAGE=build/flow/views/lpm_stage/g125/lpm_stage.lef \
     PIN_PLAN_RUN='top-reset-1 (views of front end g125e and stage g125)'  # exit 0
   cp build/pin_plan-g125/pin_plan.rst doc/pin_plan_g125.rst             # unchanged
   make ir-maps SPEED_GRADE=g125                                          # exit 0

Outside make, as in g125-handoff-1: ``handoff/top_clock_arrival.txt`` from
g125v's final report, ``least_slack.txt`` by
``runs/g125-route-2/handoff/least_slack.py``, ``pin_compare.txt`` by
``runs/g125-handoff-1/pin_compare.py``, ``flat_slew.txt`` from the own
checks' flat timing.

Results
-------

* Views (``handoff/handoff.txt``): 30 views in ``build/handoff-g125``,
  grade g125, check passing; mean clock-to-output as on g125u: ``lpm_top``
  613.5 / 360.2 ps, ``lpm_fe`` 425.6 / 239.5 ps, ``lpm_stage`` 451.4 /
  250.2 ps at SS / FF.
* Flat timing at 800 ps: closed in all four sessions; least hop setup
  +23.8 ps and hold +2.8 ps (``port_fe``), worst slew 317.2 ps at SS and
  315.2 ps at FF (``u_fe/_21948_/A1``), no pin over its limit. Against
  g125-handoff-1's tables: the AHB group's ``top_port`` hold (SS ``func``
  93.7 to 122.7 ps, FF ``func`` 48.7 to 62.4 ps, ``shift`` 86.5 to 115.5
  and 41.1 to 55.7 ps), and moves of 0.1 to 0.4 ps elsewhere: the key
  inputs' hold in ``shift`` 16.9 to 16.8 ps, ``key1_crd`` 67.7 to 67.8 ps,
  ``top_s0`` config hold 139.3 to 139.2 ps, ``top_port`` setup 893.9 to
  894.0 ps, and a few ``shift`` setups of 4 ns and more.
* Bus table and budget tables: only the rows above; the source lines name
  this run.
* Pin plan: all four hops hold, 672 pairs each, no offset;
  doc/pin_plan_g125.rst came out unchanged. Pins (``pin_compare.txt``):
  the hand-off LEF of each partition as its view; g125v's routed DEF has
  each pin as g125u's.
* Drop maps (``ir_maps.txt``): the same worst drops (top 1.57% / 1.69%);
  the top's maps read 278,277 pins (g125u: 278,280); the top's VSS map
  was written again, its VDD map and the partitions' came out byte for
  byte.
* Top clock arrivals (``handoff/top_clock_arrival.txt``): as g125u's.
