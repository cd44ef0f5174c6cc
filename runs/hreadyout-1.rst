hreadyout-1: ahb_hreadyout high at every hclk edge in fabric reset, at both grades
================================================================================

In the working tree of /work/main from commit 4968955 on, on the databases
of runs top-reset-1 and top-reset-2 that the build folder held: stage r4 and
front end r5, stage g125 and front end g125e (release partitions, not
rebuilt), and the plain tops t13 and g125t. Every figure here is in this
run's logs, reports and sign-off folders; the files of ``hreadyout-1/``
hold the lines quoted.

Why
---

The AHB slave drove ``ahb_hreadyout`` low at an ``hclk`` edge while
``hresetn`` was low, in two cases: at the first edge after power-up when
``address_taken``, a register without reset, powered up 1, and at the
first edge of a fabric reset that fell in the data phase of the first
transfer after a release. ``release_wait = address_taken && !hresetn``
took only the synchronised reset, which falls with the port's but leaves
``address_taken`` as it was until the next edge. AHB-Lite asks
``HREADYOUT`` high during reset, and so does Aoudad-LPM interface,
Resets.

RTL and tests (commits 11e6fe1, 030758d)
----------------------------------------

``release_wait = address_taken && hresetn_port && !hresetn``, where
``hresetn_port`` is the top's port, unsynchronised: it reaches only this
gate outside the synchroniser, and no register loads from it.

* The top's unit bench (``tb/unit/top``): the common check takes
  ``ahb_hreadyout`` at every ``hclk`` edge while ``hresetn`` is low, from
  the first edge, with no exception; ``tb_reset`` adds a power-up with
  ``address_taken`` at 1 and 320 fabric resets 0 to 9 ``hclk`` cycles after
  a release (four phases, four first-transfer kinds, the release taken at
  once and one edge late). ``unit_before.sh`` builds it on the slave of
  commit 4968955: 36 errors with seed 1 (``tb_reset_before.txt``: the first
  edge after power-up, 4 in each of the eight groups of the new runs, all
  at offset 1, and 3 in the two-fabric-reset runs that the removed
  exception had hidden). On the current RTL it passes with seeds 1 to 4 in
  Icarus and seed 2 in Verilator (``unit_seeds.txt``; ``tb_queue`` passes
  too).
* A sign-off run of ``design,bench,coverage,mutants`` on the mended RTL
  before the second bench existed (``func_before_extra_bench.txt``): PASS,
  with survivor 94, ``'address_taken && hresetn_port' stuck at 0`` in
  ``lpm_ahb``, which no run of the main bench reaches. The second bench,
  ``tb/extra/lpm_top_reset_tb.sv`` (Verification, A second bench of the
  top), gives the AHB master the port's reset one ``hclk`` period earlier.
  ``extra_bench_copies.sh`` builds it as sign-off builds a bench: it passes
  on the RTL and fails the slave of commit 4968955 and copies with that
  term stuck at 0 or ``hresetn_port`` stuck at 1
  (``extra_bench_copies.txt``). It is sign-off's ``[[extra_bench]]`` of
  ``lpm_top``.

Layout: functional ECO rounds (commit 6870faa)
----------------------------------------------

The plain tops t13 and g125t stay laid out from the RTL before the change
(that of commit 904a8e1, the commit of their recorded builds, extracted by
``scripts/rtl_tree.py``). A functional round at each grade, t15 on t14
and g125v on g125u, gives ``u_ahb.address_taken``'s one load outside its
scan chain, ``_4537_/A2``, the value ``QN | !hresetn`` (an INVx1 on the
port's buffered net and an OR2x2, ``eco::qualify_register``); its
synthesis of the current RTL is the netlist that sign-off's ``equiv``
compares. ``make eco-top`` at each grade rebuilt the chain:

* t14 as recorded (cells added 3, resized 5, moved 1; nets rerouted 16),
  then t15: cells added 2, nets rerouted 4 (``_1399_``, ``net1074`` and the
  two new nets), one route pass, 0 violations; final report setup
  +47.5 ps (``eco_lines_t14.txt``, ``eco_lines_t15.txt``, ``eco_t15.tsv``);
* g125u as recorded (cells added 4, nets rerouted 7), then g125v: cells
  added 2, nets rerouted 4; final report setup +11.4 ps
  (``eco_lines_g125u.txt``, ``eco_lines_g125v.txt``, ``eco_g125v.tsv``).
  In g125v the chain's branch is a hold buffer (``hold2132``), which the
  round leaves on QN.

The first form of the round named the new cells and the load in the frozen
except list; sign-off's ``frozen`` (``--only``) failed on it: ``logic``
printed the change as ``ahb_hreadyout (its logic differs from
eco_top_release_wait.Y on)`` and ``listed`` found the three names matching
no change. The round now names the ends of the new gate's fan-out
(``frozen_t15.toml``: ``ahb_hreadyout``), and ``frozen`` passes. With
``--only``, ``equiv``, ``rtl``, ``crossings`` and ``structure`` passed on
t15's first build.

Sign-off
--------

The top's first sign-off at each grade (``make signoff-lpm_top
SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record``, ``first_signoff/``) failed one
check, ``levels``: the partitions' sign-off reports said PASS but the RTL
had changed since (``rtl/lpm_ahb.sv``, ``rtl/lpm_top.sv``), since a
partition's sign-off runs the top's bench on the top's RTL. Every other
check passed. The four partitions were signed off again without
``--record``, so that ``record`` compared them with the recorded figures
(``make signoff-lpm_stage SIGNOFF_JOBS=4`` and ``signoff-lpm_fe``, at
both grades; ``signoff_LEVEL.txt``): each SIGNOFF PASS, ``record`` 26 of 26
at every one (stage r4 29 checks, front end r5 30, stage g125 29, front
end g125e 30), the same figures as run top-reset-1. The tops were then
signed off again with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - top t15 (``lpm_top``)
     - top g125v (``lpm_top-g125``)
   * - verdict
     - SIGNOFF PASS, 30 checks (lock, frozen, levels)
     - SIGNOFF PASS, 30 checks (lock, frozen, levels)
   * - setup, SS
     - +47.5 ps
     - +17.8 ps
   * - hold, FF
     - +1.1 ps
     - +0.5 ps
   * - port registers
     - 35.4 ps
     - 27.9 ps
   * - worst slew at a top pin, SS (``slew_list_*.txt``)
     - 300.5 ps (``place667/A``)
     - 291.8 ps (``_3791_/Y``)
   * - IR drop
     - 1.74%
     - 1.69%
   * - power, TT, workload
     - 307.9 mW
     - 334.2 mW
   * - frozen against the base
     - cells added 2, nets rerouted 4; logic: 1 change allowed
       (``ahb_hreadyout``)
     - the same
   * - mutants, all / control
     - 28 of 30 / 18 of 20 (17 of 20 by the main bench alone)
     - the same

Every timing, slew and power figure equals the base's (t14, g125u) as
top-reset-2 and top-reset-1 recorded them. In ``runs/signoff.csv`` the
tops' rows changed in ``synth_cells`` (3360 to 3352: the round's own
synthesis of the current RTL is ``files.synth``), ``excepted_endpoints``
(400 to 404: the paths from ``hresetn`` to ``ahb_hreadyout`` under its
bound), cell area (+0.13 um2) and wire length (+11 um at t15, +10 at
g125v). The survivors are 7, 10, 97 and 100, as in Verification, Mutants
and coverage. The benches' text changed during these runs (commit 030758d,
one task for repeated lines; the same outputs, ``unit_seeds.txt`` and
``extra_bench_copies.txt`` made after it).

Own checks
----------

``make signoff-own`` and ``make signoff-own SPEED_GRADE=g125`` after the
tops' second sign-off, on the same databases: exit 0 at both grades, no
make error (``own_checks_g1125.txt``, ``own_checks_g125.txt``).

* Every chain of every level flushes (the top's chain 0 624 flops, chain 1
  717, as before).
* Flat timing closes in all four sessions at both grades. Grade g1125: the
  same figures as on t14 (run g1125-handoff-1) in every hop group but the
  AHB port's, whose ``top_port`` hold now starts elsewhere or grows through
  the new gate (SS ``func`` 91.8 to 118.2 ps, FF ``func`` 47.7 to 57.5 ps);
  least hop setup +114.3 ps (``top_s3``), least hop hold +3.2 ps
  (``s3_top``), worst flat slew 306.2 ps at SS (``u_fe/_19929_/A1``).
  Grade g125: least hop setup +23.8 ps and hold +2.8 ps (both
  ``port_fe``), worst flat slew 317.2 ps at SS (``u_fe/_21948_/A1``); a few
  slacks outside the AHB group moved by 0.1 to 0.4 ps (coupling of the
  rerouted ``hresetn`` net). The tables are in runs g1125-handoff-2 and
  g125-handoff-2.
* The four-state check passes (``ahb_hreadyout`` 1 and known).
* SLVT share 7.4 / 3.0 / 6.9% at g1125 and 7.6 / 3.0 / 6.9% at g125;
  channels 6.102 um.

The top's route pictures (``doc/images/lpm_top_route.png``,
``doc/images/g125/lpm_top_route.png``) are drawn from t15 and g125v.

Left open
---------

* The mutant that this change brought, ``address_taken && hresetn_port``
  stuck at 0, is caught only by the second bench of the top, which the
  release bars do not count; by the main bench alone the top's control
  mutants are 17 of 20 (the bar is 14).
* The plain tops t13 and g125t are synthesised from commit 904a8e1's RTL
  through ``git archive``: a tree without the repository's history cannot
  build them.
* The path from ``hresetn`` to ``ahb_hreadyout`` is timed only under the
  reset's bound of one ``hclk`` period. When ``hresetn`` falls in a held
  data phase, ``ahb_hreadyout`` rises between two edges; nothing judges
  that change against a master's setup window, since AHB-Lite resets the
  masters with the same ``HRESETn``.
