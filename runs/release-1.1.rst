release-1.1: the release run of release 1.1
============================================

One command in a fresh clone of commit 13f09c0, made in the folder beside
the locked limits, with ``build/`` a link to an empty cache folder
(README, Release run):

.. code-block:: sh

   git clone REPOSITORY aoudad-1.1 && cd aoudad-1.1
   mkdir -p /var/cache/aoudad-1.1/build && ln -s /var/cache/aoudad-1.1/build build
   make signoff SIGNOFF_ARGS=--release

Started 16:39:38 and ended 19:03:37 (2 h 24 min) on 15 cores, with no
make error; each level's status mark in ``build/signoff_status`` reads 0.
The command's exit status was not captured (it ran detached from the
shell); the log shows no failed target, and its last part, the own checks,
printed ``flat timing: closed`` for each of the four tables.

What it did, in order (times from the databases' and status marks'
modification times):

.. list-table::
   :header-rows: 1

   * - part
     - ended
     - result
   * - stage r4, plain flow from synthesis
     - 17:21
     - ``3_place``, ``4_cts``, ``5_2_route``, ``6_final`` equal to
       ``flow/release-1.0.sha1`` (153b1031841e, 46c2f8229688, d39583dba57c,
       6cd3f5176d15)
   * - front end r4, plain flow
     - 17:56
     - ``make check-start-fe``: the four hashes equal (``check_start.txt``)
   * - front end r5, ECO round on r4
     - 18:14
     - cells added 2, resized 3, moved 2, removed 0; 11 nets' wires
       destroyed; route pass 1 stopped on DRT-1231 at ``u_port0.in_q[142]``
       as in every earlier round, pass 2 routed it: 131, 6, 1, 0
       violations; ``eco_2_place`` 72daace7a2d4 and ``6_final``
       b4a80f4f55d5, equal to run record-1.1's
   * - top t11, plain flow on r4 and r4
     - 18:25
     - ``make check-start-top``: the four hashes equal
   * - front end r5 sign-off
     - 18:32
     - SIGNOFF PASS (release), 30 checks
   * - top t12, ECO round on t11 with r4 and r5
     - 18:33
     - cells added 1, resized 4, moved 2, removed 0; one route pass: 136,
       70, 0 violations; ``eco_2_place`` 3481ad5b9f1b and ``6_final``
       d70c8b2ac70c, equal to run record-1.1's
   * - stage r4 sign-off
     - 18:39
     - SIGNOFF PASS (release), 29 checks
   * - top t12 sign-off
     - 18:57
     - SIGNOFF PASS (release), 31 checks
   * - own checks (``make signoff-own``)
     - 19:03
     - every chain of every level flushes; flat timing closed at SS and FF
       in both modes

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - variant
     - verdict
     - not applicable
   * - ``lpm_stage``
     - r4 (release 1.0's)
     - SIGNOFF PASS (release), 29 checks: lock compared, record 26 of 26
     - frozen (nothing frozen), antenna, rebuilt, levels, faults
   * - ``lpm_fe``
     - r5, ECO of r4
     - SIGNOFF PASS (release), 30 checks: lock, frozen 8 of 8, record 26 of 26
     - antenna, rebuilt, levels, faults
   * - ``lpm_top``
     - t12, ECO of t11 on r4 and r5
     - SIGNOFF PASS (release), 31 checks: lock, frozen 8 of 8, levels,
       record 29 of 29
     - antenna, rebuilt, faults

The figures of every run equal run record-1.1's line for line: the
summaries (``signoff_*.txt``) differ from record-1.1's only in the verdict
line's ``(release)``, the ``record`` check (compared here, written there)
and the checks' times. The four flat timing tables are byte for byte
record-1.1's, and so are the own checks' lines (``own_checks.txt``). The
rounds printed the same changes as record-1.1's (``eco_lines.txt``; only the
clone's folder in one line differs).

Files
-----

``signoff_*.txt``: ``scripts/signoff_summary.py`` of each level's
``report.json``; ``check_start.txt``: the start-hash lines;
``eco_lines.txt``: the ECO stage's own log lines (both rounds);
``lock_frozen.txt``: the ``lock`` and ``frozen`` lines and the verdicts;
``own_checks.txt``: chain flush and flat timing lines;
``flat_timing_*.tsv``: the flat timing tables; ``worst_paths.txt``: the
worst setup (SS) and hold (FF) path of each level's sign-off in ``func``;
``worst_slew.txt``: each level's worst slew pin; ``top_clock_arrival.txt``:
the top's clock arrival in t11 and t12 and why it moved (below).

Hand-off from this run's databases, in the same clone after the run:
``make handoff`` (``handoff.txt``: 30 views, manifest check passes; mean
clock-to-output of ``lpm_top`` 614.1 ps at SS and 356.6 ps at FF),
``make bus-table FLAT_SOURCE=signoff`` (the bus table in Hand-off notes),
``make pin-plan`` on r5's and r4's LEF views (``pin_plan.txt``: four hops
of 672 pairs, no offset), and ``make ir-maps`` (``ir_maps.txt``; the
pictures came out byte for byte as committed from record-1.1). The budget
table in Hand-off notes was written by ``scripts/budget_table.py`` from the
copies of the flat tables here, so that it names committed files. The
layout pictures in doc/images are record-1.1's, of the same databases.

After the run: the four-state check and the measurements
-------------------------------------------------------

``make signoff``'s own part in commit 13f09c0 is the chain flush and flat
timing; the project's four-state check and its final measurements were
not in it, as in release 1.0's run. They were run after the command in the
same clone on its databases:

* ``make xcheck``: PASS, every control output known after 300 idle cycles
  from an all-X start (``xcheck.txt``);
* ``scripts/vt_share.tcl`` with the 35% limit on each level's
  ``6_final.odb``: SLVT 7.4% (stage r4), 3.0% (front end r5; 2.9% in r4),
  5.6% (top t12) of the logic cells (``vt_share.txt``); the same script
  with a 2% limit fails on r5;
* ``scripts/channels.tcl`` on t12: 6.048 and 6.102 um against 12 um
  (``channels.txt``).

``signoff-own`` (flow/signoff.mk) now runs both as well: ``make xcheck`` and
a new ``make measure-final`` (the two scripts above on each level's final
database). The extended target was run in the clone on this run's
databases with the new flow/signoff.mk copied in (exit 0,
``own_checks_extended.txt``), and ``make measure-final`` on a variant
without databases stops with an error. The clone's file was put back
afterwards.

The top's clock arrival
-----------------------

The top's mean ``clk`` arrival at its own registers is 460.4 ps at SS and
286.3 ps at FF in t12, against 462.3 and 287.6 ps in t11, although the
round kept every clock cell and wire (``frozen`` clock_tree and the wire
comparison of record-1.1 pass). ``spef_net_diff.py`` (a diagnostic, here,
exits 1 on a net missing from either file) on the flow's extraction of t11
and t12 shows why: the round re-routed ``trunk_cmd[56]``, whose driver it
sized up (E4), and the new wire no longer runs beside the clock net
``clknet_1_0_0_clk``, one level below the root, which loses 4.4 fF of
coupling to it and 2.1 fF in all (11.5 to 9.4 fF). The registers behind it
arrive up to 2.4 ps earlier at SS; the least arrival is unchanged, the
spread falls from 87.0 to 84.5 ps, and ``hclk`` is unchanged. Integration
notes give t12's insertion delays.

Second release run, release-1.1b
--------------------------------

Since the command of 13f09c0 did not hold the four-state check and the
measurements, the release run was made once more, of commit 2ba1398, whose
``make signoff`` runs them (95b1a3b), in another fresh clone made beside
the locked limits with an empty build folder, started at 19:19:27 and
ended at 21:38:18 (2 h 19 min), exit status 0 (captured this time). The
build files are those of 13f09c0.

* Start hashes: all twelve equal to ``flow/release-1.0.sha1``
  (``release-1.1b/check_start.txt``).
* Rounds: ``eco_2_place`` and ``6_final`` of r5 (72daace7a2d4,
  b4a80f4f55d5) and t12 (3481ad5b9f1b, d70c8b2ac70c), as in release-1.1
  and record-1.1.
* SIGNOFF PASS (release) at every level with lock, frozen and record
  compared: stage 29 checks, front end 30, top 31; the summaries equal
  release-1.1's but for the checks' times (``release-1.1b/signoff_*.txt``,
  ``verdicts.txt``).
* Own checks inside the command: every chain flushes, flat timing closed
  at SS and FF in both modes (tables byte for byte release-1.1's), ``xcheck``
  PASS, SLVT 7.4%, 3.0%, 5.6%, widest channel 6.102 um
  (``release-1.1b/own_checks.txt``).
