Releases
========

Release 1.2 (in progress)
-------------------------

Release 1.2 adds speed grade g125, the core clock at 1.25 GHz, beside
release 1.1's grade, which it keeps as it is (Speed grade g125). The
grade's levels are stage g125, front end g125e and top g125e; each was
signed off with ``--record`` in the working tree (stage and front end at
commit 107f149, run g125-route-1; the top at 8feb505, run g125-route-2),
every level SIGNOFF PASS, and the own checks pass. Release
1.2 is made by two release runs of one commit, each in a fresh clone
beside the locked limits with an empty build folder and in a session of
its own: the grade's,

.. code-block:: sh

   make signoff SPEED_GRADE=g125 SIGNOFF_ARGS=--release

and release 1.1's, ``make signoff SIGNOFF_ARGS=--release``, which must
give 1.1's hashes and recorded figures.

The grade's first release run, of commit 327c177 (run release-1.2a), did
not pass: the front end's plain g125 came out with the recorded design (its
DEF byte for byte the record's) but other bytes in the router's pin-access
data, and the start check, which compared the files' SHA-1, refused the
front end's round. The start check now compares the DEF where the bytes
differ (commit ed017f7); the rest of that run's graph, continued in its
clone with the mended check (run rehearsal-1.2, not a release run),
passed at every level with ``--release`` and its own checks. The top's
round was then made again with five drivers sized up for slew at stage
3's config inputs, and the top signed off again with ``--record`` (run
g125-route-2, commit 8feb505; Design review G6). The release runs are to
be made from a commit with both; until both pass, release 1.2 has no
commit.

After the release runs above were planned, two faults of the top's reset
handling were mended in the top's own RTL (commit df617c2; Top level, AHB
slave and Command queue; runs reset-mend-1, top-reset-1 and top-reset-2). The top of
each grade is therefore laid out again on the grade's unchanged
partitions, as t13 and g125t with ECO rounds t14 and g125u on them.
The slave's ``ahb_hreadyout`` then took the port's ``hresetn`` as well, so
that it is high at every ``hclk`` edge while the reset is low (commit
11e6fe1; Top level, AHB slave; run hreadyout-1). That change is made in
the layout by a functional ECO round at each grade, t15 on t14 and g125v
on g125u (two cells and four nets), whose sign-off compares the layout
with the current RTL; t13 and g125t stay laid out from the RTL before it,
that of commit 904a8e1. Release 1.2's top is t15 at release 1.1's grade
and g125v at the 1.25 GHz grade; release 1.1 itself (top t12) is built
from its own commit, 2ba1398.

How each grade is built from the current files:

* release 1.1's grade (g1125, the default): ``make signoff`` builds stage
  r4 and front end r4 with the plain flow, checks the front end against
  ``flow/release-1.0.sha1``, makes r5 by its ECO round, builds the top t13
  with the plain flow on r4 and r5 from commit 904a8e1's RTL, checks it
  against the same list, makes t14 by its round
  (``flow/lpm_top/eco_t14.tcl``) and t15 by its functional round on t14
  (``eco_t15.tcl``, with the current RTL synthesised) and signs off
  ``lpm_stage``, ``lpm_fe`` and ``lpm_top`` (configurations in
  ``signoff/``);
* the 1.25 GHz grade: ``make signoff SPEED_GRADE=g125`` builds stage g125
  and front end g125 with the plain flow at 800 ps, checks the front end
  against ``flow/g125-start.sha1``, makes g125e by its round
  (``flow/lpm_fe/eco_g125.tcl``), builds the top g125t on g125 and g125e
  from commit 904a8e1's RTL, checks it against the same list, makes g125u
  by its round (``flow/lpm_top/eco_g125u.tcl``) and g125v by its
  functional round on g125u (``eco_g125v.tcl``) and signs off ``lpm_stage-g125``,
  ``lpm_fe-g125`` and ``lpm_top-g125`` (configurations in
  ``signoff/g125``); ``make handoff SPEED_GRADE=g125`` writes its views to
  ``build/handoff-g125`` (Hand-off notes, speed grade g125, made from
  g125v in run g125-handoff-2).

Release 1.1
-----------

Release 1.1 of Aoudad-LPM is commit 2ba1398: the build files of 13f09c0,
whose release run is described first, with ``make signoff``'s own part
completed by the four-state check and the final measurements. It keeps release 1.0's stage
(r4) and takes a front end r5 and a top t12 made by ECO rounds on 1.0's
routed databases (Design review, Implementation review E1 to E7; run
records eco-1, record-1.1 and release-1.1):

* front end r5: the enable of clock gate ``_30848_`` split off its buffer
  tree, its driver and two buffers of the next path sized up; worst setup
  +16.9 ps at SS (1.0: +2.7 ps);
* top t12: a delay cell on the ``scan_in[0]`` scan path (+10.0 ps of hold
  at FF in flat timing, 1.0: -3.3 ps) and four drivers sized up (worst slew
  299.2 ps, 1.0: 311.6 ps);
* the bench: two phases of the ``contended`` run that kill the last two
  catchable mutant kinds;
* each ECO variant signed off with ``[frozen]`` against its release-1.0
  database (``signoff/lpm_fe_eco.toml``, ``signoff/lpm_top_eco.toml``).

Its figures were recorded with ``--record`` in the working tree at commit
a14b2c2 (run record-1.1). The release run (run release-1.1) was one command
in a fresh clone of commit 13f09c0, made beside the locked limits with an
empty build folder (README, Release run):

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release

In 2 h 24 min on 15 cores it rebuilt 1.0's databases with the plain flow
(every hash of ``flow/release-1.0.sha1`` equal: stage r4, front end r4, top
t11 at ``3_place``, ``4_cts``, ``5_2_route`` and ``6_final``), built r5 and
t12 by their rounds (``eco_2_place`` and ``6_final`` equal to record-1.1's),
signed off every level against runs/signoff.csv and ran the project's own
checks:

.. list-table::
   :header-rows: 1

   * - level
     - variant
     - ``--release`` (run release-1.1)
   * - ``lpm_stage``
     - r4
     - SIGNOFF PASS, 29 checks (lock and record compared); not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``lpm_fe``
     - r5
     - SIGNOFF PASS, 30 checks (lock, frozen, record); not applicable:
       antenna, rebuilt, levels, faults
   * - ``lpm_top``
     - t12
     - SIGNOFF PASS, 31 checks (lock, frozen, levels, record); not
       applicable: antenna, rebuilt, faults

Every figure equals record-1.1's. Own checks: every chain of every level
flushes; flat timing closes every hop at SS and FF in both modes (least hop
setup +113.6 ps, fence ``fe_top`` at SS; least hop hold +10.8 ps, result
``s3_top`` at FF). The four-state check (``make xcheck``) and the final
measurements (SLVT share 7.4%, 3.0% and 5.6%; channels 6.048 and
6.102 um) were not part of the command in 13f09c0; they ran after it in
the same clone on its databases and pass, and ``make signoff`` runs them
since 95b1a3b. The release run was then made once more, of commit 2ba1398,
in another fresh clone beside the locked limits (run release-1.1b, 2 h 19
min, exit status 0): the same hashes at every step, SIGNOFF PASS at every
level with lock, frozen and record compared (29, 30, 31 checks, summaries
equal), and every own check inside the command passing (chain flush, flat
timing, ``xcheck``, ``measure-final``). The hand-off views, the budget and bus tables of
Hand-off notes and the figures of Integration notes come from this run's
databases (``make handoff``: 30 views, manifest check passes).

Release 1.1's figures
~~~~~~~~~~~~~~~~~~~~~

From run release-1.1 (equal to record-1.1's); where a level did not change,
as in release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lpm_stage`` r4
     - ``lpm_fe`` r5
     - ``lpm_top`` t12
   * - worst setup / hold, any corner
     - +26.1 / +9.9 ps
     - +16.9 / +5.3 ps
     - +46.4 / +6.1 ps
   * - port-register skew at SS (limit 44.4 ps; ``hclk`` 125 ps)
     - 41.9 ps
     - 28.2 ps
     - 32.4 ps, ``hclk`` 17.7 ps
   * - worst slew at SS (limit 320 ps)
     - 298.1 ps
     - 306.2 ps
     - 299.2 ps
   * - clock arrival, mean at SS / FF
     - 291.3 / 164.3 ps
     - 282.0 / 158.9 ps
     - ``clk`` 460.4 / 286.3 ps, ``hclk`` 177.0 / 99.1 ps
   * - static drop, VDD / VSS (limit 3%)
     - 0.56% / 0.59%
     - 1.07% / 0.98%
     - 1.74% / 1.72%
   * - power at TT, workload
     - 51.66 mW
     - 99.79 mW
     - 307.8 mW with the partitions
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     -
     - 2, 0, 3, 2; 249
     - 1, 0, 4, 2; 58

``nets_rerouted`` overstates the change: the router writes the kept wires of
nets with non-default rules back with TAPER marks; the shapes differ on 10
nets of the front end and 8 of the top (run record-1.1, ``wire_diff_*.txt``).

The commits from 13f09c0 to 2ba1398 add the run record, the regenerated
hand-off tables and notes, documents, and the own checks' two parts in
flow/signoff.mk; none changes the RTL, benches, constraints, designs,
sign-off configurations, or a step of the build or of a sign-off run. The
commits after 2ba1398 change documents and records only.

Release 1.0
-----------

Release 1.0 of Aoudad-LPM is commit ff66d90: its RTL (frozen at 0c6298e),
benches, constraints, flow, design files and sign-off configurations. It
was built and signed off by one command in a fresh clone of that commit with
an empty build folder (run closure-2):

.. code-block:: sh

   make signoff VARIANT=r4 TOP_VARIANT=t11 SIGNOFF_ARGS=--record

and the databases of that build were then judged with the release bars,
in the same clone:

.. code-block:: sh

   make signoff-lpm_stage signoff-lpm_fe VARIANT=r4 SIGNOFF_ARGS=--release
   make signoff-lpm_top VARIANT=r4 TOP_VARIANT=t11 SIGNOFF_ARGS=--release

The ``make signoff`` command ended with exit status 2: its last part, the
project's own flat timing, found one top port path 3.3 ps short of hold
against the flat session's clock reference (Open and unchecked); every
sign-off run in it says SIGNOFF PASS.

The commits after ff66d90 add run records, documents, pictures, and report
scripts with their make targets and CI cases (IR maps, the budget table,
the sign-off summary), and runs/signoff.csv as the ``--record`` runs wrote
it, which the release runs compared; none of them changes the RTL,
benches, constraints, designs, sign-off configurations, or a step of the
build or of a sign-off run. The clone was not made beside the locked limits, so the runs
there report ``lock`` as not applicable; ``signoff run --only lock`` in the
working tree compares the locked limits and passes at every level.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - variant
     - ``make signoff`` (``--record``)
     - ``--release``
   * - ``lpm_stage``
     - r4
     - SIGNOFF PASS, 27 checks; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults, record
     - SIGNOFF PASS, 28 checks (record compared); not applicable: lock,
       frozen, antenna, rebuilt, levels, faults
   * - ``lpm_fe``
     - r4
     - SIGNOFF PASS, 27 checks; the same not applicable
     - SIGNOFF PASS, 28 checks; the same not applicable
   * - ``lpm_top``
     - t11
     - SIGNOFF PASS, 28 checks (``levels`` passes); not applicable: lock,
       frozen, antenna, rebuilt, faults, record
     - SIGNOFF PASS, 29 checks (``levels`` and record compared); not
       applicable: lock, frozen, antenna, rebuilt, faults

Reasons for the checks that were not applicable, as the runs give them:
``lock``, no locked limits beside the clone; ``frozen``, the configuration
freezes nothing; ``antenna``, the kit has no antenna rules; ``rebuilt``, no
committed view is listed; ``levels`` at a partition, no hardened block below
it; ``faults``, none listed; ``record`` in a ``--record`` run, the figures
were written, not compared.

Figures
~~~~~~~

Each from the sign-off runs of closure-2 unless named otherwise; the README
gives them against the specification's targets.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lpm_stage``
     - ``lpm_fe``
     - ``lpm_top``
   * - worst setup / hold, any corner (SS / FF for the top and the front
       end; the stage's hold is worst at SS, +10.0 ps at FF)
     - +26.1 / +9.9 ps
     - +2.7 / +5.3 ps
     - +46.5 / +6.1 ps
   * - port-register skew (limit 44.4 ps; ``hclk`` 125 ps)
     - 41.9 ps
     - 28.2 ps
     - 31.9 ps, ``hclk`` 17.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 20.2 ps
     - 28.3 ps
     - 29.4 ps
   * - clock arrival, mean at SS / FF
     - 291.3 / 164.3 ps
     - 281.9 / 158.8 ps
     - ``clk`` 462.3 / 287.6 ps, ``hclk`` 177.0 / 99.1 ps
   * - static drop, VDD / VSS (limit 3%)
     - 0.56% / 0.59%
     - 1.07% / 0.98%
     - 1.74% / 1.72%, at the front end's supply pins
   * - power at TT, workload
     - 51.66 mW
     - 99.79 mW
     - 307.8 mW with the partitions
   * - die area (goal)
     - 16,206 um2 (16,300)
     - 13,180 um2 (13,300)
     - 92,429 um2 (96,000)
   * - placed cells
     - 22,732
     - 33,181
     - 5,772 own; 129,881 over all levels (``all_levels_cells``: 73,333)
   * - signal wire
     - 306,211 um
     - 269,460 um
     - 126,958 um
   * - mutants, all / control (limits 85% / 70%)
     - 100% / 100%
     - 90% / 80%
     - 90% / 85%

Bench (every level's run, on the top's bench): IPv4 port to port 43 cycles,
walk pass 23 cycles, 2,000 IPv4 and 1,000 IPv6 lookups per 1,000 cycles,
2,000 on one table, 4 lanes; line and branch coverage 100%.

Own checks on the same databases (``make signoff-own`` in closure-2): every
chain of every level flushes; flat timing closes every hop at SS and FF in
both modes (least hop setup +113.5 ps, fence ``fe_top`` at SS; least hop
hold +10.8 ps, result ``s3_top`` at FF), and misses
on one top port path (below). Hand-off tables: the budget table and the bus
table in Hand-off notes come from the same flat timing and databases; the
clock insertion delays and power in Integration notes from the same runs.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* Flat timing, own check: the top's port path from ``scan_in[0]`` to
  ``trunk_cmd[34]``'s scan input misses hold by 3.3 ps at FF in ``func``.
  The flat session takes the mean clock arrival over every register
  (260.2 ps at FF), while the top's constraints and its sign-off take the
  top's own registers (287.6 ps); the top's sign-off passes the path. The
  check stays as it is (Design review, Implementation review C12).
* The ECO stage is not shown to work: run once on the signed-off stage
  (run stage-eco-2), it repaired nothing beyond three slew buffers and kept
  every clock net, but its incremental detailed route ended with 157 spacing
  violations, 92 of them on clock nets, cause not found. No level's
  sign-off uses it (Design review, Implementation review C4).
* Margins that are small: the front end's setup +2.7 ps, the stage's port
  skew 2.5 ps under its limit, the top's worst slew 311.6 ps against 320 ps.
* The SRAM macros have only typical views: both corners read them with a
  10% derate, and their power is typical at every corner.
* The drop analysis is static, from ideal sources at the bumps; the package
  is not modelled and no share of the 3% is left to the NPU.
* DRC ran on a sample of windows (37 of 182 in the stage, 36 of 140 in the
  front end, 199 of 992 at the top); ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins and extracted no device.
* Mutant survivors (six at the top, seven in the front end, listed in the
  runs' summaries) stand, with the reasons of Verification, Mutants and
  coverage. Most change nothing at the ports or stay within the
  specification's freedom; two can be caught and have no test yet: a reissued
  walk that waits 16 to 31 cycles while aged keys arrive (``lpm_fe_fifo``,
  ``lpm_fe`` stamp bit), and a lane holding 64 walks (``lpm_fe_arb`` admission
  count). The rates pass the limits.
* Scan: no capture test and no fault coverage; sign-off does not trace
  chains, which the project's flush covers.
* Cell counts: 129,881 placed cells over all levels (the stage four times; no
  fill, decap or tap) against the plan's 116,000 (sign-off's own
  ``all_levels_cells`` figure, which counts differently, is 73,333); synthesis
  gave fewer cells than planned (stage 13,351 against 21,000), and nothing was
  added to reach a size.
