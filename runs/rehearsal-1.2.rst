rehearsal-1.2: the grade's release graph with the mended start check
====================================================================

Not a release run. After run release-1.2a was stopped, the same command
was started again in its clone (commit 327c177), with three files of
commit ed017f7 copied in: ``scripts/check_start.py``,
``scripts/def_content.tcl`` and ``flow/g125-start.sha1``:

.. code-block:: sh

   make signoff SPEED_GRADE=g125 SIGNOFF_ARGS=--release

Started 07:38:59 UTC and ended 08:58:15 (1 h 19 min, exit status 0). Make
took up the work where release-1.2a had left it: the stage's and the
front end's plain g125 were not built again (the views were written
again), the top's plain g125 went on from its clock step. Every line named
here is in ``rehearsal-1.2/lines.txt``.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - ``make check-start-fe``
     - ``3_place``, ``4_cts`` equal; ``5_2_route`` and ``6_final``: file
       differs, DEF equal to the record (65d5e86ed350, 3ff8bb1bf6af)
   * - front end g125e, ECO round
     - cells added 6, resized 14, moved 0, removed 0; nets rerouted 53;
       DRT-1231 on ``net5833`` in pass 1, routed in pass 2, as in
       g125-route-1; ``eco_2_place`` and ``6_final``: the bytes differ
       from the record's, the DEF is the record's (``eco_databases.txt``)
   * - top g125, plain flow
     - the four start databases equal to ``flow/g125-start.sha1`` file for
       file
   * - top g125e, ECO round
     - cells added 4, resized 0; ``eco_2_place`` d0cfc345ef4a and
       ``6_final`` 729acabebf52, the record's files
   * - sign-off, ``--release``
     - SIGNOFF PASS: ``lpm_stage-g125`` 29 checks (lock, record 26 of 26),
       ``lpm_fe-g125`` 30 (lock, frozen, record 26 of 26),
       ``lpm_top-g125`` 31 (lock, frozen, levels, record 29 of 29)
   * - own checks (``make signoff-own``)
     - every chain of every level flushes; flat timing closed at SS and FF
       in both modes; ``xcheck`` PASS; SLVT 7.6%, 3.0%, 5.9%; widest
       channel 6.102 um

So the grade's release graph passes with the mended start check on a front
end whose database bytes differ from the record's. The record it compared
was g125-route-1's; run g125-route-2 then changed the top's round (five
drivers sized up for slew), so the top's record and databases are newer
than this rehearsal, and its flat timing ran without the slew check that
g125-route-2 added.
