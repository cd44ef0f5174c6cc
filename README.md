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

![lpm_top routed: front end and four stages above the south strip (top run t8)](doc/images/lpm_top_route.png)

Routed partitions (variant r1): [stage](doc/images/lpm_stage_route.png), [front end](doc/images/lpm_fe_route.png).

**State: not signed off.** Every level is routed to a GDS and has had a
full `signoff run` in both modes; the front end reaches SIGNOFF PASS, the
stage is SIGNOFF OPEN and the top SIGNOFF FAIL, every miss listed (below and
in signoff/pending). RTL freeze: the RTL of commit 0c6298e, the last
change being assertion text only; later RTL changes need a reason from a
report, a review finding or a failing test.

The figures below come from the flow variant `r1` of both partitions and
`t8` of the top (`make finish-stage VARIANT=r1`, `make finish-fe VARIANT=r1`,
`make finish-top VARIANT=t8 PARTITION_VARIANT=r1 KEEP_VIEWS=1`), judged by
`signoff run signoff/<level>.toml -D variant=<variant>` at the commit named.

## Targets and results

| target (specification) | bound | measured | source |
|---|---|---|---|
| IPv4 port to port, uncontended | at most 60 cycles | 43 cycles | bench `workload` in the sign-off runs of the frozen RTL (FE, stage) |
| walk pass with reissue turn-around | at most 28 cycles | 23 cycles | same runs |
| lanes | 3 or 4 | 4 | same runs |
| IPv4 throughput, 2 ports, no bank conflict | 1,996 per 1,000 cycles | 2,000 | same runs |
| IPv6 throughput, 1 port, no bank conflict | 996 per 1,000 cycles | 1,000 | same runs |
| both ports on one table (design review R2) | 2 IPv4 a cycle | 2,000 per 1,000 cycles | bench `sametable`, same runs |
| utilization at RTL freeze, stage | 53% | 53.3% placed | `make measure-stage VARIANT=r1`, runs/stage-route-1/measure_place.txt |
| utilization at RTL freeze, front end | 52% | 52.4% placed | `make measure-fe VARIANT=syn` (the placement of the frozen RTL) |
| SLVT share per level | at most 35% | stage 9.0%, front end 3.4% | same runs |
| channels between partitions | at most 12 um | 6.048 and 6.102 um | `scripts/channels.tcl`, top run t5 |
| boundary registers from their edge | 15 um | stage 13.7 um, front end 13.7 um | `edge_registers.tcl`, same runs |
| setup / hold at SS and FF, extracted | 0 | FE +15.3 / +4.2 ps; stage -36.2 / +5.2 ps; top +72.0 / +7.5 ps | sign-off runs (slack) |
| clock-pin slew at TT | 60 ps (ASAP7) | FE 32.6 ps; stage passes | sign-off runs (clocks) |
| port-register skew | 44.4 ps | FE 25.3 ps; stage 48.7 ps (2 registers over) | sign-off runs (clocks) |
| static IR drop, per rail, each level | 3% (plan 1.5% a partition) | FE 1.70% VDD, 1.50% VSS; stage 0.56% VDD, 0.80% VSS; top 4.87% VSS, 4.28% VDD (over the limit, open) | sign-off runs (ir) |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | top 27 / 17, FE 27 / 16, stage 30 / 20 | sign-off runs (mutants) |
| RTL line and branch coverage | 90% | 100% at every level | sign-off runs (coverage) |
| DRC and LVS | no class beyond a stock block's | FE and stage pass; top pass | sign-off runs (drc, lvs) |

Cell counts after synthesis: stage 13,351 (plan 21,000), front end 20,205
(plan 19,000), top's own logic 2,792 to 3,410 (plan 13,000), about 76,000
placed with the stage four times against the plan's 116,000. `LANES` is at
its planned maximum of 4, and nothing was added to reach a size.

Outlines at freeze: stage 120.042 x 135 um, front end 97.632 x 135 um, die
615.600 x 150.144 um (top run t5 and later).

## Sign-off runs

| level | variant | commit | verdict | open items |
|---|---|---|---|---|
| `lpm_fe` | r1 | 92f35dc | SIGNOFF PASS | none |
| `lpm_stage` | r1 | 92f35dc | SIGNOFF OPEN | setup -36.2 ps on two ring-in paths, output setup -2.1 ps, slew on two return-register inputs, port skew at two ring-out registers (signoff/pending) |
| `lpm_top` | t8 | 1c0cf36 | SIGNOFF FAIL (ir and electrical now pending) | IR drop over the front end; nine ports from partition pins without a buffer |

`runs/signoff.csv` holds the recorded figures; runs/ has a record of each run
that decided something (stage-grt-1, stage-cts-2, stage-route-1, stage-eco-1,
fe-route-1, fe-route-2, top-route-1 and the earlier ones).

## Closed and open

Closed:

- Specification, interface and review tables (doc/spec.rst,
  doc/interface.rst, doc/design_review.rst), including the layout review row
  L1 for the return pins; reference model with 62 tests.
- RTL of all three levels at full size, frozen; the top-level bench (12 runs)
  passes from zero, all-ones and random starts on RTL and netlists.
- Constraints for `func` and `shift` at every level.
- Floorplans, scan swap and stitching, clock trees (registers off long clock
  nets, SRAM clocks on the register tree, a top spine balanced against the
  partitions' mean flop arrival), routing and GDS of every level.
- The front end at SIGNOFF PASS (variant r1).
- Chain flush of every routed level: stage 3,811 flops in one chain, front
  end 6,148 in one, top seven chains (runs/*/scan_flush.txt).
- Flat timing across the levels from the sign-off runs' netlists and SPEF
  (`make flat-timing-all`): every inter-partition hop closes at SS and FF in
  both modes, worst setup +19.6 ps and hold +4.3 ps over all paths
  (runs/top-route-1).

Open:

- The stage's setup, slew and port-skew misses (signoff/pending). The ECO
  round meant for them (`make eco-stage`) repaired timing but its route ended
  with 559 violations (stage-eco-1).
- The top's IR drop, 4.87% VSS and 4.28% VDD against 3%, worst over the
  front end: the mesh and bump pitch over it need resizing. Nine top ports
  wired from partition pins lack a buffer; the output-buffer step is mended
  but the top was not routed again (top-route-1).
- The front end's routed layout r1 was built in steps while the back-end
  settings changed (the slew margin was added before its clock step); a clean
  rebuild from the committed files has not been shown to give the same
  layout. The front end's IR drop (1.70%) is above the planned 1.5% share of a
  partition, within the 3% limit per level.
- The bus table in doc/handoff.rst still comes from placed estimates.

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
- `make signoff VARIANT=r1 TOP_VARIANT=t8`: every level's sign-off run, then
  the chain flush and flat timing on the routed netlists;
  `make images-route VARIANT=r1 TOP_VARIANT=t8` the routed pictures.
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
