# Aoudad-LPM

Aoudad-LPM is the longest-prefix-match lookup coprocessor of one packet-engine
cluster of a router NPU, in ASAP7 at 1.125 GHz. Keys arrive on two credit
ports at the west edge, walk tree-bitmap tries with a 4-bit stride through
four stage partitions on a 672-bit ring, return to the front end over a
full-width return bus until they end, and leave by tag on four result lanes at
the east edge. Software writes the tables over a 32-bit AHB-Lite slave on a
400 MHz fabric clock. The die is one row: the front end (`lpm_fe`) at the
west, then four copies of one stage partition (`lpm_stage`), under the top
(`lpm_top`).

![lpm_top routed: front end and four stages above the south strip (top run t10)](doc/images/lpm_top_route.png)

Routed partitions (variant r3): [stage](doc/images/lpm_stage_route.png), [front end](doc/images/lpm_fe_route.png).

**State: both partitions signed off; the top not yet.** `lpm_stage` and `lpm_fe` reach SIGNOFF PASS (27 checks each) from one clean build (closure-1). `lpm_top` passes timing, the bench, equivalence and mutants but fails port-register skew, one slew pin by 0.9 ps, LVS of the stage cell, eight M6 bends in DRC and `levels` (it merged a stage GDS that the flow had rewritten after the stage's sign-off); all in signoff/pending. RTL freeze: the RTL of commit 0c6298e; later RTL
changes need a reason from a report, a review finding or a failing test.

The figures below come from one build of every level in a fresh clone with
an empty build folder at commit 15fc781 (`make build-all VARIANT=r3
TOP_VARIANT=t10`: both partitions from synthesis to GDS side by side, their
views one corner a session, then the top), signed off there by
`make signoff-lpm_stage signoff-lpm_fe signoff-lpm_top VARIANT=r3
TOP_VARIANT=t10 SIGNOFF_ARGS=--record` and checked by `make signoff-own` (the
parts of `make signoff`, run as each level was ready). The clone has no
`../shared`, so its sign-off runs report the `lock` check as not
applicable; the lock was compared in the working tree.

## Targets and results

| target (specification) | bound | measured | source |
|---|---|---|---|
| IPv4 port to port, uncontended | at most 60 cycles | 43 cycles | bench `workload` in the sign-off runs of closure-1 |
| walk pass with reissue turn-around | at most 28 cycles | 23 cycles | same runs |
| lanes | 3 or 4 | 4 | same runs |
| IPv4 throughput, 2 ports, no bank conflict | 1,996 per 1,000 cycles | 2,000 | same runs |
| IPv6 throughput, 1 port, no bank conflict | 996 per 1,000 cycles | 1,000 | same runs |
| both ports on one table (design review R2) | 2 IPv4 a cycle | 2,000 per 1,000 cycles | bench `sametable`, same runs |
| die area at RTL freeze | stage 16,300, front end 13,300, top 96,000 um2 | 16,206, 13,180, 92,429 um2 | sign-off runs of closure-1 (goals) |
| SLVT share per level | at most 35% | stage 9.0%, front end 3.4% (placement of the frozen RTL) | `make measure-stage measure-fe` |
| channels between partitions | at most 12 um | 6.048 and 6.102 um | `scripts/channels.tcl`, top run t5 |
| setup / hold at SS and FF, extracted | 0 | stage +26.1 / +9.9 ps; FE +2.7 / +5.3 ps; top passes (slack check) | sign-off runs of closure-1 (slack) |
| clock-pin slew at TT | 60 ps (ASAP7) | stage 20.2 ps; FE 28.3 ps; top passes | same runs (clocks) |
| port-register skew | 44.4 ps | stage 41.9 ps; FE 28.2 ps; top fails: 114 ps on clk, 131 ps on hclk (limits 44.4 and 125 ps) | same runs (clocks) |
| static IR drop, per rail, levels added | 3% | stage 0.59%; FE 1.07%; top 1.74% without the stages' current (its run did not find a judged stage GDS), 1.80% at the front end with every partition's power at the floorplan (top-grid-1): FE 2.87% at most | same runs (ir) |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | passed at every level | same runs (mutants) |
| RTL line and branch coverage | 90% | passed at every level | same runs (coverage) |
| DRC and LVS | no class beyond a stock block's | pass at every level | same runs (drc, lvs) |
| flat timing across the levels, every hop, SS and FF, both modes | 0 | every hop closes at SS and FF in both modes; worst hop setup +10.7 ps (SS func), hold +1.5 ps (FF func, config to stage 2); one top path from `scan_in[0]` misses hold by 2.6 ps at FF | `make signoff-own` of closure-1 |

Cell counts after synthesis: stage 13,351 (plan 21,000), front end 20,205
(plan 19,000), top's own logic 3,410 (plan 13,000), about 76,000 placed with
the stage four times against the plan's 116,000. `LANES` is at its planned
maximum of 4, and nothing was added to reach a size.

Outlines at freeze: stage 120.042 x 135 um, front end 97.632 x 135 um, die
615.600 x 150.144 um.

## Sign-off runs

| level | variant | commit | verdict | open items |
|---|---|---|---|---|
| `lpm_stage` | r3 | 15fc781 (clean clone) | SIGNOFF PASS, 27 checks | none |
| `lpm_fe` | r3 | 15fc781 (clean clone) | SIGNOFF PASS, 27 checks | none |
| `lpm_top` | t10 | 15fc781 (clean clone) | SIGNOFF FAIL, 23 checks pass | port-register skew (clk, hclk), one slew pin, LVS of the stage cell, DRC M6.AUX.3, levels (signoff/pending) |

`runs/signoff.csv` holds the figures recorded by these runs. runs/ has a
record of each run that decided something: closure-1 (this build),
stage-route-2, top-grid-1 and the earlier ones; runs/runs.csv lists them.

## Closed and open

Closed:

- Specification, interface and review tables (doc/spec.rst,
  doc/interface.rst, doc/design_review.rst), with the implementation review
  rows C1 to C8 of the first full pass; reference model with 62 tests.
- RTL of all three levels at full size, frozen; the top-level bench (12 runs)
  passes from zero, all-ones and random starts on RTL and netlists.
- Constraints for `func` and `shift` at every level, with the partition hops'
  minimum budgets derived from the routed views (doc/constraints.rst,
  Partition hops).
- A power grid sized from a current budget (doc/floorplan_top.rst, Power
  grid; run top-grid-1): macro straps in the partitions, M7 at half pitch
  over the partitions, a denser M8 and M9 mesh.
- Clock step: delay chains of the tree builder trimmed and clock-gate
  branches balanced where port registers came late or early; every port
  register's arrival reported at SS and FF.
- Both partitions at SIGNOFF PASS from one clean build (closure-1).
- The top's IR drop over the front end: 1.80% with every partition's power at the floorplan (top-grid-1), 2.87% with the front end's own 1.07%; its output buffers on the ports wired from partition pins; every hop of flat timing closes; every chain of every level flushes on the routed netlists (runs/closure-1/scan_flush.txt).
- Hand-off tooling: `make handoff` (views with a manifest), `make pin-plan`
  (pin plan checked on the LEFs, every hop bit at its partner's y),
  `make bus-table` (routed bus table), each with a bad-input check.

Open:

- `lpm_top` (t10): four result-valid registers arrive 114 ps before the clk
  mean at SS and sixteen hclk port registers up to 131 ps before the hclk
  mean (limits 44.4 and 125 ps). The clock step put them within 30 ps at the
  tree; they moved after it, and the cause is not yet found.
- `lpm_top`: one pin over the slew limit by 0.9 ps (`_3924_/Y`), awaiting an
  ECO resize.
- `lpm_top`: LVS finds the stage cell in the top's GDS not drawn as in its
  library view, so the connections were not traced; cause not yet found.
  DRC finds eight M6 bends of the top's wiring near (530.5, 146.5).
- `lpm_top`: the build's view step made the flow rewrite the stage's GDS
  after the stage's sign-off, so the top merged an unjudged GDS (`levels`)
  and its power and IR left out the stages' current. The finish targets now
  merge a GDS again only when its inputs change, and the stage's sign-off
  was run again on that GDS; the top's was not.
- Flat timing: one top path from `scan_in[0]` to the first register of the
  core chain misses hold by 2.6 ps at FF in `func` (runs/closure-1); the
  top's own sign-off timing of the same path passes.
- The ECO round was changed (no margin beyond the constraints, clock nets
  kept) but has not been run since; no level needed it.
- The bus table in doc/handoff.rst comes from the routed r1 partitions and
  the t8 top, not from closure-1.
- Hand-off release items (Liberty of the final databases, power and IR
  figures in the integration notes, `signoff run --release`) are not done.

## Tools

## Tools

The project needs the installed tools and nothing else: `signoff` (the
project's sign-off: only SIGNOFF PASS counts), OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

- `make ci`: the test command, run by `.ci/run` on every landing (model
  tests, own checks on bad input, lock, design, bench, coverage and mutants
  at every level, both partitions placed and measured, early sign-off).
- `make vectors`: regenerate the bench vectors from the model.
- `make place-stage place-fe place-top`: the flow through placement;
  `make measure-stage measure-fe channels-top image-top` for the figures.
- `make cts-fe route-fe finish-fe views-fe` (and `-stage`): the back end;
  `make eco-stage` an ECO round on the routed stage; `make finish-top` the
  top (see flow/lpm_top/rules.mk).
- `make signoff VARIANT=r3 TOP_VARIANT=t10 SIGNOFF_ARGS=--record`: builds
  every level that is not up to date (`make build-all`), then every level's
  sign-off run, the chain flush and flat timing on the routed netlists;
  `make images-route VARIANT=r3 TOP_VARIANT=t10` the routed pictures.
- `make handoff VARIANT=r3 TOP_VARIANT=t10`: the hand-off views in
  build/handoff with MANIFEST.json; `make pin-plan`, `make bus-table
  VARIANT=r3 TOP_VARIANT=t10 FLAT_SOURCE=signoff`.
- `make flush-stage flush-fe xcheck flat-timing`: the project's own checks.

The build folder `build/` is best made a link to a cache folder, so that a
clean checkout starts empty.

## Layout

| folder | holds |
|---|---|
| rtl/ | SystemVerilog, one module a file; rtl/macro/ has the memories' behavioural models |
| tb/ | top-level bench, unit benches, scan benches |
| model/, tests/ | reference model, its tests, bench vectors (tests/cases/) |
| constraints/ | SDC of each level, both modes |
| flow/ | Tcl flow library (flow/lib/) and each level's setup, floorplan, grid and clock files |
| scripts/ | own measurements and checks |
| signoff/, designs/ | sign-off configurations (locked limits included) and design files |
| doc/ | specification, interface, notes, hand-off |
| runs/ | run table and records |
