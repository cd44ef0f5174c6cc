Design review
=============

The plan was reviewed twice before RTL, by reading only, against the
requirements. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that shows the fix. A row is
closed only when that test or run has passed; the state column says which
commit and run showed it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - A /32 sits at level 8 and a /64 at level 16, so host routes need a
       third IPv4 pass (68 cycles) or give an IPv6 depth error.
     - high
     - Levels 7 and 15 are end levels whose external bitmap holds the
       full-length prefixes (specification, End nodes).
     - bench run ``hostroutes``; model tests on host routes
     - closed: commit 0f6e926, ``hostroutes`` passes, IPv4 host routes in 43 cycles
   * - R2
     - Two lanes reading one root counted as a conflict, so both ports on one
       table gave 1 IPv4 a cycle; a cycle-rotated priority aliases with the
       24-cycle loop and can starve a walk.
     - high
     - Same-row requests merge; round-robin per bank past the last winner
       (specification, Bank arbitration).
     - bench runs ``sametable`` (2 IPv4 a cycle) and ``contended`` (worst
       pass count, no lifetime error)
     - closed: commit 0f6e926, 2,000 IPv4 per 1,000 cycles; ``contended`` without lifetime error
   * - R3
     - Software reused a freed node while a walk that had read the old parent
       could still read it.
     - high
     - Fence register with an epoch per walk (specification, Fence).
     - bench run ``fence``
     - closed: commit 0f6e926, ``fence`` passes
   * - R4
     - The command queue was reset from one side only, so stale commands
       replayed or the bus hung while the core was in reset.
     - high
     - Either reset clears both pointers by handshake; writes during core
       reset get ERROR (specification, Command queue and resets).
     - bench runs ``reset_core`` and ``reset_fabric``; unit bench of the
       queue with a swept reset offset
     - closed: commit 8b06f72, both runs pass from zero, all-ones and random starts; 192-reset sweep passes
   * - R5
     - Child base 0x7F8 + 7 gave the reserved 0x7FF and ended the walk as a
       hit; 0x7FC + 6 wrapped to 0x002.
     - high
     - Reserved codes are never allocated; a carry, a reserved sum or a parity
       failure ends the walk with an error (specification, Step at a node).
     - bench run ``edges``; model tests
     - closed: commit 0f6e926, ``edges`` passes
   * - R6
     - The platform's regfile model is single-port with other pins, and the
       256x64 model ORs writes into the old word.
     - medium
     - Own behavioural models with the Liberty's pins.
     - bench node-rewrite in ``fence``; sign-off check ``macros``
     - closed: ``fence`` passes (commit 0f6e926); sign-off's ``macros`` passes on the routed front end and stage (fe-route-2, stage-route-1)
   * - R7
     - The first sketch of the die could not reach 53% and 52%
       utilization.
     - medium
     - Outlines sized from first synthesis.
     - utilization script on each placed partition
     - closed: runs stage-place-8 (53.2%) and fe-place-7 (52.1%)
   * - R8
     - The front end's east half could not hold 12 macros and 1,344 boundary
       registers.
     - medium
     - A macro-free strip of at least 15 um on the east edge.
     - boundary-register distance script on the placed front end
     - closed: run fe-place-7, 13.7 um at most, no overflow
   * - R9
     - A top tree that treats partition clock pins as sinks puts the front
       end's port registers about 300 ps late against the port budgets.
     - high
     - Clock root in the south strip; the top's tree built against each
       partition's insertion delay; port registers at the die edge.
     - top timing and flat timing of key, credit and result paths
     - closed: every partition's flops within 16.3 ps of the top's mean at
       SS (top runs t7, t8); flat timing from the sign-off netlists and
       SPEF gives key ports +111.8 / +74.4 ps and results +171.6 / +72.4 ps
       setup / hold at SS, +12.1 ps hold on the key ports at FF
       (top-route-1)
   * - R10
     - The stage has room for one extra cycle only; a fifth would break the
       28-cycle pass.
     - medium
     - Three stage cycles planned, four allowed; the arbiter path must fit one
       cycle.
     - placed timing of the stage at SS; latency table against the bench
     - closed at placement: run stage-place-8, arbiter path slack +127 ps; 3 stage cycles, bench 43 and 23 cycles

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - A valid IPv6 walk that loses a bank conflict at five of its 16 levels
       needs 9 passes and was ended by the 8-pass lifetime bound with an
       error.
     - high
     - No error at 8 passes. From the eighth pass on, the walk is issued with
       every other lane empty, so only a config write can take its bank; the
       lifetime error remains at 32 passes as a guard (specification,
       Arbiter).
     - bench run ``solo``; ``contended`` prints the worst pass count
     - closed: commit 0f6e926, ``solo`` and four-lane lifetime test pass
   * - S2
     - With both queue pointers at 5, a fabric reset cleared the write
       pointer before the core side had stopped popping, which could replay
       entry 5 into a bank.
     - high
     - The four-phase pointer-clearing handshake: a pointer changes only
       while the other side's port is stopped (specification, Command queue
       and resets).
     - unit bench of the queue sweeping the reset over 20 or more offsets;
       bench run ``reset_fabric``
     - closed: commit 8b06f72, 24 offsets for each of four reset kinds
   * - S3
     - A walk admitted after the fence started could read the old root entry
       before the root write landed, and the fence then completed without
       it.
     - high
     - The fence travels the command queue behind every earlier write and
       flips the epoch only after those writes have been applied; a walk
       takes its epoch in the cycle it reads its root entry (specification,
       Fence).
     - bench run ``fence``
     - closed: commit 0f6e926, ``fence`` passes
   * - S4
     - After a core reset alone, the sender kept stale credits and could
       overrun the ingress buffer, or lose keys sent during reset.
     - high
     - A registered ``keyN_rdy`` per port, low during reset; the sender sends
       nothing and clears its count while it is low, and treats its
       outstanding keys as lost (interface, Key ports).
     - bench runs ``reset_core`` and ``credits``
     - closed: commit 0f6e926, both pass

Layout review
-------------

The pin plan changed after the first routing runs, and the change was
reviewed like the plan: the new pin order worked through both partitions and
the top's east margin, with the register strips' area recomputed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - L1
     - With the return bus centred like the ring, the stage's 672 ring-in
       and 672 return registers share the west strip level with the centre
       band: cells fill 90 to 92% of it, and global routing ends with 14,370
       overflows within 13 um of the west edge.
     - high
     - The return bus takes the ends of the west and east edges, beside the
       bank rows, and crosses the banks on M6; its registers are confined
       there, each half beside its pins; the front end's ``ret_in`` pins
       move with it (floorplan notes, Pins).
     - stage global route after the tree; the top's global route, where the
       east margin turns stage 3's ``ring_out`` into its ``ret_in`` with
       jogs of up to 33 um
     - closed at global route: stage without overflow (stage-grt-2), top
       without overflow once its east margin grew to 9 um (top runs t5, t7)

Implementation review
---------------------

The first full pass (every level routed and signed off once) was read path
by path against its sign-off reports. Each row names a cause in the
implementation, not only its symptom. Rows C9 to C12 come from the top's
runs t10 and t11 and their experiments (run records top-clock-1 and
closure-2). Rows E1 to E7 come from the review of release 1.0 and are
worked in release 1.1 (run records eco-1, record-1.1 and release-1.1).
Rows G1 to G3 come from the review of the plan for speed grade g125 and
rows F1 to F3 from the review of release 1.1; both are worked in the
grade (Speed grade g125; run records g125-place-1 and g125-route-1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - ``ring_in[125]`` to ``g_lane[0].lane_nibbles[21]`` misses setup by
       33.6 ps through four hold buffers and a port buffer (312 ps at SS),
       while flat timing shows the hop at +104.6 ps of hold: the minimum
       input budget of 0 against the mean made hold repair pad a path that
       needs nothing.
     - high
     - Minimum budgets of the hops from the routed views: inputs 17.8 ps,
       outputs -35.6 ps after the mean, in both modes (Timing constraints,
       Partition hops).
     - stage and front end rebuilt (r3): no hold buffer on a ring-in or
       return-in path beyond what the budget asks; flat timing of the
       final databases at FF
     - closed: stage r3 at SIGNOFF PASS, setup +26.1 ps (closure-1); hold buffers on ring-in paths 2,947 to 1,833, at most 3 on a path; flat timing of the final databases at FF in closure-1
   * - C2
     - A BUFx2 hold buffer drives 33.4 fF of return wire into
       ``ret_out[526]``'s register: 410.5 ps of slew against 320 ps.
     - high
     - No hold buffer on the return inputs (C1); the return input buffers
       are BUFx4f, set by the floorplan script, driving the 118 um span
       (Stage partition, Return feedthrough).
     - stage sign-off (electrical)
     - closed: no slew miss in stage r3 (closure-1)
   * - C3
     - Two ring-out registers arrive 48.7 ps after the flops' mean at SS
       (limit 44.4 ps). In stage r2's first clock tree the ungated
       registers, the ring and return valid bits among them, came 46 to
       68 ps late: the tree builder balances them against the clock gates'
       branches with a chain of nine delay buffers, coarsely.
     - high
     - The clock step trims such a chain by as many buffers as its
       registers' lateness holds, and reports every port register's
       arrival against the mean at SS and FF after the tree, at global
       route and once extracted (``port_registers_*.txt``).
     - on r2's first tree: worst port register 68.1 to 38.0 ps; stage r2
       sign-off (clocks)
     - closed: port skew 41.9 ps (stage), 28.2 ps (front end) in closure-1 and closure-2; at the top 31.9 ps on ``clk`` and 17.7 ps on ``hclk`` (closure-2), once the shared steps measured each clock against its own mean (C10)
   * - C4
     - The ECO round put 275 hold buffers on 246 endpoints with a 15 ps
       margin, destroyed the wires of 266 nets, clock nets among them, and
       ended with 559 routing violations (stage-eco-1).
     - medium
     - The main flow must close on its own (C1 to C3). The ECO round
       repairs to the constraints' own uncertainty (no margin, since it
       reads the extracted layout) and keeps every clock net's wires unless
       its pins change. The flow's 15 ps hold margin on estimates stands for
       the 10 ps by which estimated hold overstated extracted hold in the
       first pass (flow/lib/backend.mk).
     - stage r2 without setup, hold, slew or skew miss before any ECO
     - closed for the main flow: every level signed off with no ECO (closure-2). For the ECO stage, the cause of stage-eco-2's 157 violations was found and mended in release 1.1 (E1, run eco-1)
   * - C5
     - The top drops 4.87% (VSS) at the front end's supply pins, the front
       end 1.70% on its own, against 3% for both together.
     - high
     - Grid from a current budget (Top-level floorplan, Power grid): macro
       M5 pairs in the partitions, M7 at 2.7 um over the partitions, M8 and
       M9 at 5.4 um and 2 um wide; shares 1.2% + 1.8% for the front end and
       1.5% + 1.5% for a stage.
     - top-grid-1 (1.80% / 1.61% at the floorplan); sign-off IR of every
       final level
     - closed: front end 1.07%, stage 0.59% on their own; the top 1.74% (VDD) and 1.72% (VSS) with every partition's current, worst at the front end's supply pins, so 2.81% at the front end with its own drop added (closure-2)
   * - C6
     - Nine top outputs wired from partition pins have no port buffer: the
       output-buffer step took a partition's view for a register.
     - medium
     - The step takes blocks first (flow/lpm_top/clock.tcl).
     - top t10 sign-off (electrical)
     - closed: the top's port-buffer item passes (closure-1)
   * - C7
     - The front end's r1 layout was built in steps while a back-end setting
       changed.
     - medium
     - ``make signoff`` builds every level that is not up to date before
       signing off, and the result is taken from one such run of a fresh
       clone with an empty build folder.
     - the r3 / t10 build (closure-1)
     - closed: closure-2, one ``make signoff`` of a fresh clone with an empty build folder, SIGNOFF PASS at every level
   * - C8
     - The partitions' grid scripts were one file twice, and their
       ``config.mk`` shared most settings.
     - low
     - One grid script (flow/lib/partition_pdn.tcl) and one settings file
       (flow/lib/partition.mk); each partition's ``config.mk`` keeps its
       design, macros and outline.
     - the r3 build reads them
     - closed: the r3 and r4 builds read them (closure-1, closure-2)
   * - C9
     - Both partitions generate a via of one name (``VIA56_3_2_66_58``)
       with different M6 enclosures; the top's GDS merge united the two
       cells, so the stage cell was not drawn as in its own GDS (LVS and
       DRC ``gds/cells``) and M6 bent inside stage 3 (M6.AUX.3, run t10).
     - high
     - Each partition's via cells carry its design's name in its own GDS,
       renamed right after the flow merges it and before its sign-off
       (``scripts/gds_via_names.py``, with its bad-input cases).
     - stage r3 GDS renamed: drc and lvs pass (top-clock-1); top t11
       sign-off
     - closed: top t11 passes drc, lvs and ``levels`` (closure-2)
   * - C10
     - The shared clock steps measured every register against one mean
       over all flops; at the top it mixed ``clk`` and ``hclk`` (376 ps
       between 471 and 185 ps at SS), and the gate and chain steps then
       delayed most ``hclk`` registers by 134 ps and hastened four result
       registers by 93 ps (t10: port skew 114 and 131 ps).
     - high
     - One mean a clock, as sign-off measures it (``backend::flop_arrivals``).
     - t11x on t10's placement (top-clock-1); top t11 sign-off
     - closed: port skew 31.9 ps (``clk``) and 17.7 ps (``hclk``) (closure-2)
   * - C11
     - The core chain ends by the east edge and its ``scan_out[0]`` pin lies
       mid-die: one output buffer drove 329 um (1127 ps of slew at the pin,
       setup -73.4 ps at global route, t11x).
     - medium
     - The top's clock step moves such an output's buffer beside its pin and
       puts a repeater every 80 um on the wire
       (``top_clock::repeat_port_wires``).
     - t11x at global route (top-clock-1); top t11 sign-off
     - closed: top setup +46.5 ps, worst slew 311.6 ps against 320 (closure-2)
   * - C12
     - Flat timing takes the mean clock arrival over every register it sees
       (partitions and SRAMs included, 260.2 ps at FF), while the top's port
       budgets count from the top's own registers (287.6 ps): the top's
       port path from ``scan_in[0]`` misses hold by 3.3 ps at FF there and
       passes in the top's sign-off.
     - low
     - None made: the check stays as it is, and the miss is listed. A
       flat check of the top's port paths against the top's own mean would
       be a new check, to be shown failing on a bad input first.
     - flat timing of closure-2 (diagnostic run of the flat session)
     - closed in release 1.1 by the path's own fix (E3): +10.0 ps in flat timing (record-1.1); the check unchanged
   * - E1
     - The ECO stage's router: three nets changed in stage-eco-2, yet the
       first pass reported 185 violations, the route stopped on DRT-1231 at
       pins of untouched nets, and 157 spacing violations (92 on clock
       nets) remained after 64 iterations.
     - high
     - Causes found by probing the router on release 1.0's routed databases
       (run eco-1): the start keeps every net's guides, so the router routed
       the whole block again; read back, the clock nets' double-spaced rules
       flag gaps that the default rule allows; a kept net that the router
       rips up has no access point in that session; a second route in one
       session starts from the first one's state. The round gives guides
       only to the nets without wires, sets the rules' spacings to the
       layers' own for the route, and routes in passes of their own
       sessions, each pass taking the nets that the last one named.
     - runs eco-1 (probes x1 to x6 on the stage and the front end; front
       end r5 and top t12 routed with 0 violations)
     - closed: front end r5 routes with 0 violations in two passes (the first stopped on DRT-1231 at a kept net) and top t12 in one (run eco-1); sign-offs routing, drc and lvs pass at both (record-1.1). Left: the router still counts violations in its first iteration, and it writes the kept wires of nets with rules back with TAPER marks (same shapes), which ``nets_rerouted`` counts
   * - E2
     - Nothing proved an ECO's extent.
     - high
     - ``signoff/lpm_fe_eco.toml`` and ``signoff/lpm_top_eco.toml``: the
       level's configuration and ``[frozen]`` against the release
       database (ports, pins, pin order, outline, clock tree, logic,
       placement), with the except list that the round writes as it
       applies the change list; ``make check-start-*`` compares the
       rebuilt start's database hashes with closure-2's
       (``flow/release-1.0.sha1``) before each round and stops on a
       mismatch (its bad-input cases in CI).
     - the ECO variants' sign-off runs (record-1.1)
     - closed: ``frozen`` passes at front end r5 (cells added 2, removed 0, resized 3, moved 2, nets rerouted 249) and top t12 (1, 0, 4, 2, 58) with the rounds except lists; the start hashes matched before each round (record-1.1, eco-1)
   * - E3
     - The top's port path from ``scan_in[0]`` to ``trunk_cmd[34]``'s scan
       input held by -3.3 ps at FF in flat timing (C12).
     - medium
     - A delay cell (HB1xp67) in front of the scan input, by the top's
       change list; the flat check unchanged.
     - top t12 sign-off and flat timing (record-1.1)
     - closed: +10.0 ps of hold at FF in flat timing (record-1.1, ``flat_scan_in.txt``); the tops sign-off passes at +6.1 ps worst hold. The mended top's t14 had the same class (``scan_in[0]`` into ``trunk_cmd[67]/SI``, -0.8 ps at FF in flat timing, run top-reset-1); its round takes the same delay cell, and flat timing closes with +3.2 ps least hold (top-reset-2)
   * - E4
     - The front end's worst setup was +2.7 ps (a clock gate's enable
       behind a 65- and a 28-load buffer tree), the top's worst slew
       311.6 ps against 320.
     - medium
     - Front end: the gate's enable split off the tree onto a buffer of its
       own, its driver and two BUFx5 of the next path sized up, setup
       repair at a 12 ps margin. Top: the drivers of the four pins over
       304 ps sized up, slew repair at a 5% margin. The flow's 15% slew
       and capacitance margins are not used by the rounds.
     - front end r5 and top t12 sign-off (record-1.1)
     - closed: front end setup +16.9 ps at SS; the tops worst slew 299.2 ps, 6.5% under the limit (record-1.1). The mended top's t14 read 310.8 ps (top-reset-1); its round sizes up five of stage 3's write-data drivers, and the worst slew is 300.5 ps, 6.1% under (top-reset-2)
   * - E5
     - Two catchable mutant kinds had no test.
     - medium
     - Two phases of the ``contended`` run, written from the
       specification; each fault as a patch that ``make
       check-mutant-tests`` shows failing its run (in CI).
     - bench run e5; the sign-off runs' mutants (record-1.1)
     - closed: both kinds caught; mutants 28 of 30 at the top and 29 of
       30 in the front end (run e5)
   * - E6
     - ``repeat_port_wires`` walked the output ports as
       ``buffer_logic_outputs`` does.
     - low
     - One walk (``top_clock::signal_outputs`` and ``net_driver``); the
       driver is read when a port's turn comes, since a buffer put on one
       port's net drives every port of that net (a first form that read
       all drivers first buffered five ports twice and changed the
       database).
     - rebuild of t11 from the merged file
     - closed: 3_place, 4_cts, 5_2_route and 6_final of the rebuilt t11
       equal closure-2's hashes
   * - E7
     - The release runs did not compare the lock: the fresh clone was made
       where sign-off's ``lock`` check finds no locked limits, so the check
       was not applicable.
     - low
     - The clean clone of release 1.1 is made in the folder beside the
       locked limits, as ``signoff lock`` expects, with its build folder
       linked to a cache folder (README, Release 1.1).
     - runs release-1.1 and release-1.1b: one ``make signoff
       SIGNOFF_ARGS=--release`` in a fresh clone made there, of 13f09c0 and
       of 2ba1398; ``lock`` passes (2 of 2) in each of the six sign-off runs
     - closed
   * - G1
     - The grade shared its sign-off names with release 1.1: recording one
       grade's rows replaces the other's, and a run of one grade empties
       the folders that the other's own checks read.
     - high
     - Configurations of their own (``signoff/g125``, names
       ``LEVEL-g125``, design files at 0.8 ns in ``designs/g125``), each
       including its level's locked limits and the shared part
       (``signoff/parts``); run folders, flat timing, scan flush, IR maps
       and status marks per grade; ``SPEED_GRADE`` gives the period to the
       SDC, synthesis and the budget table.
     - ``lock`` passes with the grade's names (g125-place-1); the grade's
       rows recorded with ``--record``, every level SIGNOFF PASS
       (g125-route-1)
     - open: the grade's first release run (release-1.2a, commit
       327c177) stopped at the front end's start check (database bytes
       differ, DEF equal; check mended in ed017f7); the grade's release
       run with ``record`` compared, and 1.1's after it, are to be made
       from a commit with the mend
   * - G2
     - Changing the cycle counts fails the locked bench's held-reissue
       round.
     - high
     - No cycle lever: the grade keeps ``STAGE_CYCLES`` 3 and the
       turn-around of 2; no RTL differs between the grades.
     - the locked bench at ``+period_ns=0.8``: IPv4 latency 43 cycles,
       pass 23 cycles, as in release 1.1 (g125-place-1, and in CI)
     - closed
   * - G3
     - The summed drop at the front end's cells reaches about 3.06% on
       VDD from the clock's rise alone.
     - high
     - Bump rows 18.9 um apart at the top (23 x 7 bumps) and M5 pairs at
       2.7 um in the front end, at g125 only; the drop estimated before
       routing against release 1.1's placements, then measured by
       sign-off.
     - estimate at placement 2.76% VDD, 2.78% VSS (g125-place-1); the
       grade's sign-off: 1.57% + 0.52% = 2.10% VDD, 1.69% + 0.89% = 2.58%
       VSS at the front end's cells (g125-route-1)
     - closed
   * - F1
     - Sign-off's ``nets_rerouted`` counts 249 and 58 nets where the ECO
       rounds changed about 12 and 10: the router writes the kept wires of
       nets with non-default rules back with other RULE marks.
     - medium
     - At g125 each ECO route pass holds a copy of every kept wire with a
       rule, detached from its net, and puts it back where the router's
       wire has the same paths, points and vias (``eco::hold_rule_wires``,
       ``eco::restore_rule_wires``). Release 1.1's rounds keep the stage
       as released, so r5 and t12 keep their hashes.
     - the wires of r5 and r4 compared without RULE marks: all 271 alike;
       the grade's front-end round: 271 held wires put back, 0 changed
       (g125-route-1)
     - closed for the grade's rounds
   * - F2
     - A cell that a round's repair added (``split`` in r5) stood in the
       record with no reason.
     - low
     - The round records each cell that it adds, resizes or removes with
       its cause: the change list's edit and reason, or the repair step
       with the worst path through the cell after repair
       (``eco::cell_causes``).
     - r5 rebuilt with the record (same ``eco_2_place`` and ``6_final``
       hashes): ``split`` is a setup repair, worst path +73.9 ps
       (runs/g125-route-1/r5_rebuilt_eco.tsv)
     - closed
   * - F3
     - A round moved the top's mean clk arrival by 1.9 ps through coupling
       with every clock cell kept, and its record did not say so.
     - low
     - The record gives each clock's mean arrival at SS and FF and the
       port registers' window at the start and, after the final report,
       on the round's own extracted layout (``eco::clock_figures``,
       ``flow/lib/eco_clocks.tcl``).
     - r5 rebuilt: clk 281.9 / 158.8 ps before, 282.0 / 158.9 ps after,
       window 28.2 ps (runs/g125-route-1/r5_rebuilt_eco.tsv); the grade's
       rounds (g125-route-1)
     - closed
   * - G4
     - Also from the review of the grade's plan: the stage's worst path of
       1.1 (``ret_in`` into a clock gate's enable) would miss at 800 ps
       under the 55/45 split; the hop hold budget of 17.8 ps exceeds 2% of
       800 ps; the synthesis period, the budget table and the ECO start
       hashes held 1.1's figures as literals.
     - medium
     - Budgets kept at 55% after the grade's flat timing (every ring and
       return hop at least +181 ps of setup at SS); the stage's clock-gate
       enable paths close inside (+2.5 ps at sign-off). Hop minimum at 2%
       of the core period to 0.1 ps (17.8 and 16.0 ps). Period, budget
       table (``--period``) and start hashes from ``SPEED_GRADE``; at
       g1125 the SDCs and the budget table write what they wrote before.
     - g125-route-1 (flat timing, sign-off); g125-place-1
       (sdc_g1125_compare.txt); ``make check-budget-table``
     - closed
   * - G5
     - Found by the grade's first release run: the start check compared
       the start databases' file SHA-1, but the router's pin access, on
       several threads, writes its data into the database in an order that
       can change between runs at the same thread count. The front end's
       g125 came out with the recorded design and other bytes, and its
       round was refused.
     - high
     - Each start list line also gives the digits of the DEF written from
       the database (``scripts/def_content.tcl``), compared where the
       file's digits differ; the digits taken from the recorded databases
       (``flow/g125-start.sha1``, ``flow/release-1.0.sha1``).
     - release-1.2a (bytes differ from ``5_1_grt`` on, DEF and step logs
       equal; the mended check passes that front end);
       ``make check-start-hashes`` (a database differing by a property
       passes, one with a cell moved fails); rehearsal-1.2 (the rest of
       release-1.2a's graph with the mended check: every level SIGNOFF
       PASS with ``--release``)
     - closed in the check; the release runs with it are still to be made
   * - G6
     - Found by a probe of the grade's top: sign-off judges slew at each
       level's own cell pins, and a partition assumes its SDC's driving
       cell at its inputs, so a boundary net's far end is judged nowhere.
       Top g125e (g125-route-1) drove stage 3's ``cfg_wdata[11]`` at
       320.9 ps at SS, and the hold buffer behind it inside the stage at
       325.9 ps, over 320; its sign-off read 311.9 ps as the worst.
     - high
     - The top's round sizes up the five INVx1 that drive stage 3's write
       data with more than 300 ps at the partition's pin
       (``flow/lpm_top/eco_g125.tcl``); flat timing (``make signoff``'s
       own part) judges every pin of the flat netlist against its Liberty
       limit at each corner and mode, with extracted parasitics.
     - flat check: the first g125e fails (1 pin at 325.9 ps), release
       1.1's t12 passes (worst 306.2 ps), a 100 ps limit fails
       (``make flat-timing-bad``; runs/g125-route-2/flat_slew.txt); top
       g125e again with the sizes: g125-route-2
     - closed for the grade's recorded databases (top g125e of
       g125-route-2: sign-off's worst 295.2 ps, flat worst 317.2 ps inside
       the front end); the partitions' views still carry no input slew
