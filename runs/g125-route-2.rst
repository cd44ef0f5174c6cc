g125-route-2: the grade's top round again, with five drivers sized for slew
============================================================================

In the working tree, on the stage g125 and front end g125e of run
g125-route-1 (unchanged): the top's ECO round g125e again with the change
list of flow/lpm_top/eco_g125.tcl extended, its sign-off with
``--record``, the grade's own checks, hand-off and pictures:

.. code-block:: sh

   make eco-top SPEED_GRADE=g125
   make signoff-lpm_top SPEED_GRADE=g125 SIGNOFF_ARGS=--record
   make signoff-own SPEED_GRADE=g125
   make handoff SPEED_GRADE=g125
   make images-route ir-maps SPEED_GRADE=g125
   make bus-table SPEED_GRADE=g125 FLAT_SOURCE=signoff

Why
---

Top g125e of g125-route-1 signed off with its worst slew 311.9 ps at SS
(``_3936_/Y``), 2.5% under 320 ps, where release 1.1's review asked 5% at
the top (Implementation review E4) and the round's own slew margin aims
at 5% on the top's layout before sign-off's extraction. A probe of the
top alone on sign-off's SS extraction with the partitions' slow views
found the net driven by ``_3936_`` at 320.9 ps at its far end, stage 3's
``cfg_wdata[11]``, and flat timing with a slew report found the stage's
hold buffer behind that pin, ``u_stage3/hold7365/A``, at 325.9 ps, over
the 320 ps limit; neither sign-off run judges that pin (the top's judges
its own cell pins, the stage's assumes its SDC's driving cell). Release
1.1's t12 in the same flat report: worst 306.2 ps, inside the front end
(``flat_slew.txt``). Design review, row G6.

Changes
-------

* ``flow/lpm_top/eco_g125.tcl``: the five INVx1 in the south strip that
  drive stage 3's write data with more than 300 ps at the partition's pin
  (``_3936_``, ``_3930_``, ``_3935_``, ``_3924_``, ``_3928_``) are sized up
  to INVx2, each with its cause in the round's record.
* ``scripts/flat_timing.tcl``: every pin of the flat netlist against its
  Liberty limit in each session with extracted parasitics; a pin over it
  ends the session with status 2, as negative slack does. ``make
  flat-timing-bad`` adds a case with every limit lowered to 100 ps, which
  must end with status 2 (68,810 pins over on release 1.1's data).

Round
-----

Cells added 4, resized 5, moved 2 (two of the resized inverters
legalised), removed 0; 16 nets' wires destroyed and routed in one pass
with 0 violations after iteration 3; the 61 kept wires of nets with rules
put back unchanged. Clock figures as before: clk mean 468.1 / 293.4 ps at
SS / FF, port window 25.8 ps. Final report: setup +13.6 ps at SS, hold
+0.9 ps at FF.

Sign-off of the top (``--record``)
----------------------------------

SIGNOFF PASS, 30 checks (``summary_lpm_top-g125.txt``), on stage g125's
and front end g125e's runs of g125-route-1:

.. list-table::
   :header-rows: 1

   * - figure
     - g125-route-1
     - g125-route-2
   * - setup, SS
     - +10.3 ps (``key0_vld``)
     - +10.3 ps (``key0_vld``)
   * - hold, FF
     - +0.9 ps
     - +0.9 ps (``trunk_cmd[58]`` to ``station_wdata[250]``)
   * - port registers, SS
     - 26.0 ps ``clk``, 20.5 ps ``hclk``
     - 25.8 ps ``clk``, 20.5 ps ``hclk``
   * - worst slew, SS
     - 311.9 ps (``_3936_/Y``)
     - 295.2 ps (``_4519_/Y``), 7.8% under 320
   * - drop at the front end's pins
     - 1.57% / 1.69%
     - 1.57% / 1.69%
   * - power, TT
     - 334.1 mW
     - 334.1 mW
   * - frozen
     - added 4, resized 0, moved 0, nets 6
     - added 4, resized 5, moved 2, nets 16

runs/signoff.csv: the top's grade rows change in cell area (936.298 to
936.371 um2) and in the last digits of the setup and hold slacks.

Own checks (``make signoff-own SPEED_GRADE=g125``)
---------------------------------------------------

Every chain of every level flushes; flat timing closed at SS and FF in
both modes, with no pin over its slew limit (worst 317.2 ps at SS and
315.2 ps at FF, ``u_fe/_21948_/A1``, inside the front end); ``xcheck``
PASS; SLVT 7.6%, 3.0%, 5.9%; widest channel 6.102 um. The flat tables
(copied here) differ from g125-route-1's in 15 rows, all but one by at
most 2.7 ps; the hold of ``top_s3`` at SS in ``func``, far from the
least, went from +277.6 to +261.7 ps, the faster write-data drivers
arriving earlier. The least slack of each hop group moves by at most
1.6 ps (config setup +132.7 to +134.3 ps).

Hand-off
--------

``make handoff SPEED_GRADE=g125``: 30 views, check passing
(``handoff/handoff.txt``); the top's mean clock-to-output 634.8 ps at SS
and 373.2 ps at FF. Bus and budget tables of Hand-off notes, speed grade
g125, and the pictures in doc/images/g125 (the top's route and drop maps)
come from this run's databases; the drop maps read the same worst drops
(``ir_maps.txt``).

Release 1.1 with the slew check: ``make flat-timing-all`` on stage r4,
front end r5 and top t12 (their sign-off netlists and extraction in the
working tree) closes in all four sessions, worst slew 306.2 ps at SS and
276.1 ps at FF, no pin over; the tables are byte for byte release-1.1's
(``flat_slew_release11.txt``).

Not done here: the grade's release run with this top, and release 1.1's
release run from the same commit.
