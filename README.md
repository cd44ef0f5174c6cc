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

![lpm_top routed: front end and four stages above the south strip (top run t11, closure-2)](doc/images/lpm_top_route.png)

Routed partitions (variant r4: r3's databases, with the GDS via cells renamed): [stage](doc/images/lpm_stage_route.png), [front end](doc/images/lpm_fe_route.png).

**Release 1.0 is commit ff66d90.** One `make signoff VARIANT=r4
TOP_VARIANT=t11 SIGNOFF_ARGS=--record` in a fresh clone of that commit with
an empty build folder built every level and signed it off: `lpm_stage`,
`lpm_fe` and `lpm_top` each reach SIGNOFF PASS (run closure-2), and `signoff
run --release` on the same databases passes at every level (stage and front
end 28 checks, top 29). The command itself ended with exit status 2, from
the project's own flat timing: one top port path misses hold by 3.3 ps
against the flat session's clock reference, which is not the top's (Closed
and open); every hop between the levels closes. The commits after ff66d90
add run records, documents, pictures, report scripts (IR maps, the budget
table, a sign-off summary) with their make targets and bad-input cases in
CI, and runs/signoff.csv as the --record runs wrote it; none changes the
RTL, benches, constraints, designs, sign-off configurations or a step of the
build or of a sign-off run. RTL freeze: the RTL of commit 0c6298e. Release
1.0 (doc/release.rst) gives the release; Hand-off notes and Integration
notes (doc/handoff.rst, doc/integration.rst) what the NPU top takes.

The figures below come from closure-2 (commit ff66d90, variants r4 and t11)
unless a row names another run. The clone has no `../shared`, so its
sign-off runs report the `lock` check as not applicable; the lock was
compared in the working tree.

## Targets and results

| target (specification) | bound | measured | source |
|---|---|---|---|
| IPv4 port to port, uncontended | at most 60 cycles | 43 cycles | bench `workload` in the sign-off runs of closure-2 |
| walk pass with reissue turn-around | at most 28 cycles | 23 cycles | same runs |
| lanes | 3 or 4 | 4 | same runs |
| IPv4 throughput, 2 ports, no bank conflict | 1,996 per 1,000 cycles | 2,000 | same runs |
| IPv6 throughput, 1 port, no bank conflict | 996 per 1,000 cycles | 1,000 | same runs |
| both ports on one table (design review R2) | 2 IPv4 a cycle | 2,000 per 1,000 cycles | bench `sametable`, same runs |
| die area at RTL freeze | stage 16,300, front end 13,300, top 96,000 um2 | 16,206, 13,180, 92,429 um2 | sign-off runs of closure-2 (goals) |
| SLVT share per level | at most 35% | stage 7.4%, front end 2.9%, top 5.6% of the logic cells | `scripts/vt_share.tcl` on the final databases of closure-2 |
| channels between partitions | at most 12 um | 6.048 and 6.102 um | `scripts/channels.tcl`, top run t5 (same outline since) |
| setup / hold at SS and FF, extracted | 0 | stage +26.1 / +9.9 ps; FE +2.7 / +5.3 ps; top +46.5 / +6.1 ps | sign-off runs of closure-2 (slack) |
| clock-pin slew at TT | 60 ps (ASAP7) | stage 20.2 ps; FE 28.3 ps; top 29.4 ps | same runs (clocks) |
| port-register skew | 44.4 ps (`clk`), 125 ps (`hclk`) | stage 41.9 ps; FE 28.2 ps; top 31.9 ps (`clk`), 17.7 ps (`hclk`) | same runs (clocks) |
| static IR drop per rail, levels added | 3% | stage 0.59%; FE 1.07%; top 1.74% (VDD) / 1.72% (VSS) at the front end's pins with every partition's current; a bound of 2.81% at the front end's cells with its own drop added (VDD; 2.70% VSS) | same runs (ir); maps: [stage](doc/images/lpm_stage_VSS_ir.png), [front end](doc/images/lpm_fe_VDD_ir.png), [top](doc/images/lpm_top_VDD_ir.png) |
| power at TT, workload | (reported) | 307.8 mW: front end 99.79, each stage 51.66, top's own cells 1.37 mW | same runs (power) |
| mutants caught (all / control) | 85% / 70% | top 90% / 85%; FE 90% / 80%; stage 100% / 100% | same runs (mutants) |
| RTL line and branch coverage | 90% | 100% / 100% at every level | same runs (coverage) |
| DRC and LVS | no class beyond a stock block's | pass at every level | same runs (drc, lvs) |
| flat timing across the levels, every hop, SS and FF, both modes | 0 | every hop closes; least hop setup +113.5 ps (fence `fe_top`, SS), least hop hold +10.8 ps (result `s3_top`, FF); one top port path (`scan_in[0]`) -3.3 ps of hold at FF against the flat mean (open, Design review C12) | `make signoff-own` of closure-2 |

Flat timing of the final databases by hop group (closure-2, `make
signoff-own`): the least slack of each group over SS and FF, with its hop
and corner, from runs/closure-2/flat_timing_*.tsv. Every hop closes; the
per-hop figures and the stations of each bus are in Hand-off notes, Bus
table.

| hop group | setup, `func` | hold, `func` | setup, `shift` | hold, `shift` |
|---|---|---|---|---|
| ring | +280.0 ps (`fe_s0`, SS) | +36.5 ps (`fe_s0`, FF) | +9391.1 ps (`fe_s0`, SS) | +72.8 ps (`s0_s1`, FF) |
| return | +291.0 ps (`s1_s0`, SS) | +37.0 ps (`s2_s1`, FF) | +9419.7 ps (`s1_s0`, SS) | +73.9 ps (`s2_s1`, FF) |
| key | +121.7 ps (`port_fe`, SS) | +19.7 ps (`port_fe`, FF) | +4142.1 ps (`port_fe`, SS) | +27.5 ps (`port_fe`, FF) |
| result | +187.3 ps (`top_port`, SS) | +10.8 ps (`s3_top`, FF) | +4234.0 ps (`top_port`, SS) | +75.9 ps (`s3_top`, FF) |
| config | +183.0 ps (`top_s3`, SS) | +54.4 ps (`top_s1`, FF) | +9294.1 ps (`top_s3`, SS) | +66.0 ps (`top_s2`, FF) |
| fence | +113.5 ps (`fe_top`, SS) | +122.5 ps (`fe_top`, FF) | +9224.6 ps (`fe_top`, SS) | +122.5 ps (`fe_top`, FF) |
| reset | +116.4 ps (`top_s3`, SS) | +136.8 ps (`top_s1`, FF) | +9227.5 ps (`top_s3`, SS) | +136.8 ps (`top_s1`, FF) |
| ahb | +936.2 ps (`port_top`, SS) | +20.8 ps (`port_top`, FF) | +4031.9 ps (`top_port`, SS) | +21.5 ps (`port_top`, FF) |

Cell counts after synthesis: stage 13,351 (plan 21,000), front end 20,205
(plan 19,000), top's own logic 3,410 (plan 13,000). As placed and routed
(sign-off's `placed_cells`, no fill, decap or tap): stage 22,732 (four
times), front end 33,181, top 5,772, together 129,881 against the plan's
116,000 (the top's sign-off figure `all_levels_cells`, which counts
differently, is 73,333). `LANES` is at its planned maximum of 4, and nothing
was added to reach a size.

Outlines at freeze: stage 120.042 x 135 um, front end 97.632 x 135 um, die
615.600 x 150.144 um.

## Sign-off runs

| level | variant | commit | verdict (`--record`, closure-2) | `--release` on the same databases |
|---|---|---|---|---|
| `lpm_stage` | r4 | ff66d90 (fresh clone) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `lpm_fe` | r4 | ff66d90 (fresh clone) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `lpm_top` | t11 | ff66d90 (fresh clone) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |

`runs/signoff.csv` holds the figures recorded by the closure-2 runs. runs/
has a record of each run that decided something: closure-2 (this build),
top-clock-1 (the causes of t10's open items), stage-eco-2 (the ECO stage on
the signed-off stage), closure-1 and the earlier ones; runs/runs.csv lists
them.

## Closed and open

Closed:

- Specification, interface and review tables (Aoudad-LPM specification,
  Aoudad-LPM interface, Design review), with the implementation review
  rows C1 to C12; reference model with 62 tests.
- RTL of all three levels at full size, frozen; the top-level bench (12 runs)
  passes on the RTL from zero, all-ones and random starts (Verification),
  and on the netlists of every level in sign-off's gate simulation from
  all-ones and three random starts (closure-2).
- Constraints for `func` and `shift` at every level, with the partition hops'
  minimum budgets derived from the routed views (Timing constraints,
  Partition hops).
- Every level at SIGNOFF PASS from one `make signoff` of a fresh clone
  (closure-2), and `signoff run --release` on those databases.
- Clock: each clock's registers balanced against their own mean (the
  shared steps once mixed `clk` and `hclk` at the top, C10); port-register
  arrivals reported at SS and FF after the tree, at global route and
  extracted.
- GDS: each partition's via cells carry its own name, so the top's merge
  keeps each partition as drawn (C9).
- Power grid sized from a current budget; the worst supply, the front
  end's, at most 2.81% with the top's drop added (a bound).
- Every chain of every level flushes on the routed netlists; every hop of
  flat timing closes at SS and FF in both modes.
- Hand-off: `make handoff` (views with a manifest), `make pin-plan`,
  `make bus-table` and `make budget-table` (Hand-off notes), Integration
  notes with the clock insertion delays and power of
  closure-2, each generator with a bad-input check.

Open:

- Flat timing (own check): the top's port path from `scan_in[0]` to
  `trunk_cmd[34]`'s scan input misses hold by 3.3 ps at FF in `func`. The
  flat session takes the mean clock arrival over every register it sees
  (260.2 ps at FF), the top's constraints and sign-off over the top's own
  registers (287.6 ps); the top's sign-off passes the path. The check is
  kept as it is (Design review C12, runs/closure-2.rst).
- The ECO stage: run once on the signed-off stage (runs/stage-eco-2.rst),
  it repaired nothing beyond three slew buffers and kept every clock net,
  but its incremental detailed route ended with 157 spacing violations (92
  on clock nets), cause not found; no level's sign-off uses it (Design
  review C4).
- Margins: the front end's setup +2.7 ps and the stage's port skew 2.5 ps
  under its limit; the top's worst slew 311.6 ps against 320.
- The SRAM macros have only typical views: timing through them and their
  power rest on typical models with a 10% derate (Integration notes, What
  was not checked).
- Mutant survivors at the top (six) and the front end (seven) stand with
  the reasons of Verification, Mutants and coverage; two kinds can
  be caught and have no test yet (a reissued walk waiting 16 to 31 cycles
  among aged keys; a lane holding 64 walks). The rates pass the limits.

## Tools

The project needs the installed tools and nothing else: `signoff` (the
project's sign-off: only SIGNOFF PASS counts), OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module)
and Python 3 with pytest.

## Use

- `make ci`: the test command, run by `.ci/run` on every landing (model
  tests, own checks on bad input, lock, design, bench, coverage and mutants
  at every level, both partitions placed and measured, early sign-off). In a
  fresh clone of commit 6cfddc5 with an empty HOME, `.ci/run` passed 17 of
  17 steps in 19 min 45 s.
- `make vectors`: regenerate the bench vectors from the model.
- `make place-stage place-fe place-top`: the flow through placement;
  `make measure-stage measure-fe channels-top image-top` for the figures.
- `make cts-fe route-fe finish-fe views-fe` (and `-stage`): the back end;
  `make eco-stage` an ECO round on the routed stage; `make finish-top` the
  top (see flow/lpm_top/rules.mk).
- `make signoff VARIANT=r4 TOP_VARIANT=t11 SIGNOFF_ARGS=--record`: builds
  both partitions (`make build-partitions`), then the top (`make build-top`)
  beside the partitions' sign-off runs, then the top's sign-off, the chain
  flush and flat timing on the routed netlists; `SIGNOFF_ARGS=--release` for
  the release runs. `make images-route ir-maps VARIANT=r4 TOP_VARIANT=t11`
  draws the routed pictures and the IR maps.
- `make handoff VARIANT=r4 TOP_VARIANT=t11`: the hand-off views in
  build/handoff with MANIFEST.json; `make pin-plan`, `make bus-table
  VARIANT=r4 TOP_VARIANT=t11 FLAT_SOURCE=signoff` and `make budget-table`
  write the tables of Hand-off notes.
- `make flush-stage flush-fe xcheck flat-timing`: the project's own checks;
  `make check-measure check-scan check-handoff check-gds-via-names
  check-ir-map check-budget-table` their bad-input cases.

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
