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

![lpm_top placed: front end and four stages above the south strip](doc/images/lpm_top_place.png)

**State: not signed off.** The RTL, bench, model, constraints and the flow
through placement are complete at full size (`LANES` = 4). Clock trees,
routing, GDS and the full sign-off runs are in progress and listed as open
below.

## Targets and results

| target (specification) | bound | measured | source |
|---|---|---|---|
| IPv4 port to port, uncontended | at most 60 cycles | 43 cycles | bench `workload`, commit 0f6e926, `signoff --only design,bench` |
| walk pass with reissue turn-around | at most 28 cycles | 23 cycles | same run |
| lanes | 3 or 4 | 4 | same run |
| IPv4 throughput, 2 ports, no bank conflict | 1,996 per 1,000 cycles | 2,000 | same run |
| IPv6 throughput, 1 port, no bank conflict | 996 per 1,000 cycles | 1,000 | same run |
| both ports on one table (design review R2) | 2 IPv4 a cycle | 2,000 per 1,000 cycles | bench `sametable`, same run |
| utilization, stage | 53% | 53.2% placed | run stage-place-8, commit 6252075 |
| utilization, front end | 52% | 52.1% placed | run fe-place-7, commit 6252075 |
| SLVT share per level | at most 35% | stage 9.1%, front end 3.4% | same runs |
| channels between partitions | at most 12 um | 6.2 to 6.3 um | `make channels-top`, top placement |
| boundary registers from their edge | 15 um | 13.7 um at most | `edge_registers.tcl`, same runs |
| setup at SS, placed (ideal clocks) | no worse than -44 ps | stage +36.0 ps, front end +83.8 ps | same runs |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | top 27 / 17, front end 27 / 16, stage 30 / 20 | `signoff --only coverage,mutants`, commit 0f6e926 |
| RTL line and branch coverage | 90% | 100% at every level | same runs |
| static IR drop | 3% per rail | not measured on a routed grid | open |
| setup, hold, DRC, LVS at sign-off | SIGNOFF PASS | not run in full | open |

Cell counts after synthesis (commit 6252075): stage 13,351 (plan 21,000),
front end 20,205 (plan 19,000), top's own logic 2,792 (plan 13,000), so about
76,400 placed cells with the stage four times, against the plan's 116,000.
`LANES` is at its planned maximum of 4, and nothing was added to reach a
size.

## Closed and open

Closed, each by the run named in the table above or in
doc/design_review.rst:

- Specification, interface and review table (doc/spec.rst, doc/interface.rst,
  doc/design_review.rst); reference model with 62 tests.
- RTL of all three levels at full size; the top-level bench (12 runs, 2.6 s)
  passes from zero, all-ones and random starts; design review R1 to R6 and
  S1 to S4 shown by bench runs.
- Constraints for `func` and `shift` at every level; `signoff --early` passes
  its SDC checks at every level.
- Designed floorplans and placement of every level; scan swap and stitching
  with a passing chain flush on the placed stage and front end.

Open:

- Clock trees, routing, GDS and views of the partitions and the top. The
  front end's clock tree meets setup at SS (+1.7 ps, run fe-cts-3) and its
  global route has no overflow (+2.9 ps, run fe-grt-2); the stage's tree is
  being built (stage-cts-1); nothing is detail-routed yet.
- Full `signoff run` at each level, flat timing on extracted parasitics, IR
  drop, the bus table from routed slack, RTL freeze.
- The top's own clock tree against the partitions' insertion delays (design
  review R9) and the top's power sources.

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
- `make cts-fe route-fe finish-fe views-fe` (and `-stage`): the back end.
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
