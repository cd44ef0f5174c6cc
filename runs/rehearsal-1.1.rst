rehearsal-1.1: make signoff's graph after the plain builds, on record-1.1's databases
======================================================================================

A rehearsal of the release run's part after the plain flow: the graph that
``make signoff`` runs (``signoff-levels``, then ``signoff-own``), with the
plain builds taken as made (``-o``), in the working tree of run record-1.1
(commit a14b2c2's files; release 1.0's databases hash-checked), no
``SIGNOFF_ARGS``, so that every run compares the figures recorded in
runs/signoff.csv:

.. code-block:: sh

   make -k -j3 -o build-partitions -o signoff-build-top signoff-levels
   make signoff-own

What it ran, in the graph's order: the stage's sign-off beside the front
end's ECO round (its start's hashes checked first), the front end's views,
then its sign-off beside the top's ECO round (hashes checked), then the
top's sign-off, the chain flush and flat timing.

Results:

* Both ECO rounds came out bit for bit as in record-1.1: the front end's r5
  ``eco_2_place`` 72daace7a2d4 and ``6_final`` b4a80f4f55d5, the top's t12
  ``eco_2_place`` 3481ad5b9f1b and ``6_final`` d70c8b2ac70c (SHA-1, first
  twelve digits); the same route passes and counts (front end: DRT-1231 in
  pass 1, then 131, 6, 1, 0; top: 282, 4, 3, 0).
* ``lpm_stage`` r4: SIGNOFF PASS, 29 checks, ``record`` compared.
* ``lpm_fe`` r5: SIGNOFF PASS, 30 checks, ``record`` and ``frozen``
  compared.
* ``lpm_top`` t12: SIGNOFF PASS, 31 checks, ``record``, ``frozen`` and
  ``levels`` compared.
* Own checks: every chain of every level flushes (stage 1 chain, front end
  1, top 7); flat timing closed at SS and FF in both modes; ``make
  signoff-own`` exit 0.
* A fault of the target itself: each level's status mark was written by
  ``a && mark 0 || mark 1``, which writes 1 whatever the run gave, so the
  stage's passing run was marked failed. Mended in commit d5b1d4c (an if
  branch for each mark), after this rehearsal had read the old recipe.

Not rehearsed: the plain builds of the bases (release 1.0's databases were
taken as they are, hash-checked), ``--release``, and a fresh clone.
