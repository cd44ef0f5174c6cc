record-1.1: release 1.1's figures, recorded in the working tree
================================================================

Sign-off with ``--record`` of release 1.1's variants, in the working tree
at commit a14b2c2 (whose files the ECO rounds of run eco-1 ran from), with
release 1.0's databases of run closure-2 hard-linked into the build folder
and their hashes checked first (``make check-start-fe``, ``check-start-top``:
every database equal to ``flow/release-1.0.sha1``). The working tree lies
beside the locked limits, so every run compares the lock:

.. code-block:: sh

   make signoff-lpm_stage SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record     # r4
   make signoff-lpm_fe    SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record     # r5, signoff/lpm_fe_eco.toml
   make signoff-lpm_top   SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record     # t12, signoff/lpm_top_eco.toml
   make signoff-own

These are the parts of ``make signoff`` with no variant given (release
1.1's r4, r5 and t12), run one by one: the whole command, with the plain
bases rebuilt in a fresh clone, is the release run, which is not made here.
Summaries (``scripts/signoff_summary.py``) in ``record-1.1/signoff_*.txt``;
the rounds' records (``eco_*.tsv``, ``eco_*.log``, ``frozen_*.toml``), the
wire comparisons against the bases (``wire_diff_*.txt``), the flat timing
tables, the chain flush and flat timing lines (``own_checks.txt``) and the
flat path of ``scan_in[0]`` (``flat_scan_in.tcl``, a diagnostic, and its
output) are in ``record-1.1/``; the figures are in runs/signoff.csv.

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
     - SIGNOFF PASS, 28 checks (lock compared)
     - frozen (nothing frozen), antenna, rebuilt, levels, faults, record
   * - ``lpm_fe``
     - r5, ECO of r4
     - SIGNOFF PASS, 29 checks (lock, frozen)
     - antenna, rebuilt, levels, faults, record
   * - ``lpm_top``
     - t12, ECO of t11 on r4 and r5
     - SIGNOFF PASS, 30 checks (lock, frozen, levels)
     - antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it writes the figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stage r4
     - front end r5
     - top t12
   * - setup / hold, worst over SS, TT, FF
     - +26.1 / +9.9 ps
     - +16.9 / +5.3 ps (1.0: +2.7 / +5.3)
     - +46.4 / +6.1 ps (1.0: +46.5 / +6.1)
   * - port-register skew at SS
     - 41.9 ps (limit 44.4)
     - 28.2 ps
     - 32.4 ps (``clk``), 17.7 ps (``hclk``)
   * - worst slew at SS (limit 320 ps)
     - 298.1 ps
     - 306.2 ps
     - 299.2 ps (1.0: 311.6)
   * - static drop, VDD / VSS
     - 0.56% / 0.59%
     - 1.07% / 0.98%
     - 1.74% / 1.72% with every partition's current
   * - power at TT, workload
     - 51.66 mW
     - 99.79 mW
     - 307.8 mW
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     -
     - 2, 0, 3, 2; 249
     - 1, 0, 4, 2; 58

The ``nets_rerouted`` figures count the nets with non-default rules whose
kept wires the router wrote back with TAPER marks: against the bases' DEF,
the shapes differ on 10 nets of the front end (2 new) and 8 of the top (1
new), the nets of the change lists and one net that a route pass named
(``wire_diff_*.txt``, run eco-1).

Own checks
----------

Every chain of every level flushes on the routed netlists (stage, front
end, top with its seven chains). Flat timing closes at SS and FF in both
modes; by hop group (least slack over both corners): setup +113.6 ps
(fence ``fe_top``, SS), hold +10.8 ps (result ``s3_top``, FF) in ``func``;
the worst path of the flat session is inside the front end (hold +5.4 ps
at FF, a FIFO write into its register file). The top's port path from
``scan_in[0]`` to ``trunk_cmd[34]``'s scan input holds by +10.0 ps at FF
in ``func`` (1.0: -3.3 ps), through the delay cell of the top's change list
(E3).
