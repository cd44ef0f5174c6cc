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

![lpm_top routed: front end and four stages above the south strip (top t15, the mended top of grade g1125; picture from run hreadyout-1)](doc/images/lpm_top_route.png)

Routed partitions of release 1.1 (record-1.1, the same databases as release-1.1 and top-reset-1): [stage r4](doc/images/lpm_stage_route.png), [front end r5](doc/images/lpm_fe_route.png); IR maps of grade g1125 (g1125-handoff-2; the partitions' are release 1.1's): [stage](doc/images/lpm_stage_VSS_ir.png), [front end](doc/images/lpm_fe_VDD_ir.png), [top t15](doc/images/lpm_top_VDD_ir.png).

**Now: `ahb_hreadyout` in fabric reset (commits 11e6fe1 to HEAD; run
hreadyout-1).** The AHB slave drove `ahb_hreadyout` low at an `hclk` edge
while `hresetn` was low: at the first edge after power-up when its
reset-less hold register powered up 1, and at the first edge of a fabric
reset that fell in the data phase of the first transfer after a release.
The hold now also takes the port's `hresetn` (Top level, AHB slave), so
`ahb_hreadyout` is high at every edge in reset from power-up on, with no
exception left in Aoudad-LPM interface, Resets. The top's unit bench checks
every edge in reset, fails the slave before the change (36 errors) and
passes after it; a second bench of the whole top (`[[extra_bench]]`, the
AHB master's reset one `hclk` period before the port's) catches the
mutant that the main bench cannot reach. The partitions do not change. At
each grade a functional ECO round brings the change into the routed top:
t15 on t14 and g125v on g125u, two cells and four nets each, with the
plain t13 and g125t still laid out from the RTL before it (commit
904a8e1's) and their recorded hashes. The
partitions were signed off again (the top's `levels` check wants their
reports newer than the RTL): stage r4 29 checks, front end r5 30, stage
g125 29, front end g125e 30, each SIGNOFF PASS with `record` compared.
Sign-off with `--record` in the working tree at commit 030758d: `lpm_top`
t15 and `lpm_top-g125` g125v each SIGNOFF PASS, 30 checks (lock, frozen,
levels), every timing, slew, drop and power figure equal to its base's
(t15: setup +47.5 ps, hold +1.1 ps, port skew 35.4 ps, worst slew
300.5 ps, IR 1.74%, 307.9 mW; g125v: +17.8, +0.5, 27.9, 291.8 ps, 1.69%,
334.2 mW), `frozen` naming the one change of logic (`ahb_hreadyout`),
mutants 28 of 30 and 18 of 20. `make signoff-own` exits 0 at both grades
(flat timing closed: least hop hold +3.2 ps at g1125, +2.8 ps at g125;
worst flat slew 306.2 and 317.2 ps). The hand-off views and notes are
made again from t15 and g125v (runs g1125-handoff-2, g125-handoff-2): the
same figures but the AHB port's flat rows, and the top's views now carry
a combinational arc from `hresetn` to `ahb_hreadyout` (Integration notes,
Resets). CI in a fresh clone with an empty HOME: commit 030758d, 20 of 20
steps in 46 min 35 s (beside the sign-off runs, nice 10); commit ba35089
(the last bench change), 20 of 20 in 28 min 1 s; the commits after it
change documents and run records only.

**Before it: the top's reset mends, after release 1.1 (commits df617c2 to
abadd6c; runs reset-mend-1, top-reset-1 and top-reset-2).** Two faults in the top's own
reset handling let a FENCE, ROOT or NODE_HI write complete with OKAY and
then be dropped or applied late: a transfer started in the first cycle
after `hresetn` rises could reach the AHB slave one edge before its reset
synchroniser released, and a core reset that fell while the command
queue's core side waited for the end of the previous reset's handshake let
the fabric side run meanwhile. The slave now holds such a data phase in
wait states until it has left reset, and the queue's core side sends one
level into `hclk` that holds the fabric port and STATUS.CORE_RESET from its
reset until its handshake is idle (Top level, AHB slave and Command queue;
Aoudad-LPM interface, Resets, which now bounds CORE_RESET's fall at 15
`hclk` cycles after `rst_n` rises). The top's unit bench, with a reset
synchroniser model that takes a release one edge late, shows both faults on
release 1.1's RTL (78 errors) and passes on the mended RTL (run
reset-mend-1); the locked top bench passes at both grades. Each grade's top
is laid out again on the grade's release partitions, which do not change
(rebuilt here with their recorded hashes and signed off again with the
record compared: stage r4 29 checks, front end r5 30, stage g125 29, front
end g125e 30, all SIGNOFF PASS): t13 by the plain flow and t14 by an ECO
round on it at grade g1125 (two hold buffers; a delay cell in front of
the top's first scan input and five of stage 3's write-data drivers sized
up, run top-reset-2); g125t and g125u (two clock buffers at the front
end's clock pin, then repair) at grade g125. Sign-off with `--record` in
the working tree: `lpm_top` t14 (commit abadd6c, run top-reset-2) and
`lpm_top-g125` g125u (commit c489fe3, run top-reset-1) each SIGNOFF PASS,
30 checks with the lock, frozen and levels compared (t14: setup +47.5 ps,
hold +1.1 ps, port-register skew 35.4 ps, worst slew 300.5 ps, 6.1% under
320, IR drop 1.74%; g125u: +17.8 ps, +0.5 ps, 27.9 ps, 291.8 ps, 1.69%).
Own checks (`make signoff-own`) pass at both grades, exit 0: every chain
of every level flushes, the four-state check passes, SLVT 7.4% / 3.0% /
6.9% (g125: 7.6% / 3.0% / 6.9%), channels 6.102 um; flat timing closes
at SS and FF in both modes, grade g1125 with least hop setup +114.3 ps
(reset `top_s3`) and least hop hold +3.2 ps (result `s3_top`), worst slew
306.2 ps (run top-reset-2), grade g125 with +23.8 ps and +2.8 ps (both
the key inputs' `port_fe`), worst slew 317.2 ps inside the front end (run
top-reset-1). The hand-off views, Hand-off notes and Integration notes
were made from these tops: from t14 on r4 and r5 (run g1125-handoff-1) and,
for grade g125, from g125u (run g125-handoff-1); they are now made from
t15 and g125v (above).
Release 1.1's top t12 and the grade's earlier top g125e are no longer
built: their change lists stay in the tree outside the build,
flow/lpm_top/eco.tcl (t12, which runs at commit 2ba1398, release 1.1) and
flow/lpm_top/eco_g125.tcl (g125e, which runs at commit 90c7fc6), as do
the start lists' lines of their bases t11 and g125. Releases 1.0 and 1.1
are built from their own commits; the figures below that name t12 or
g125e are theirs.

**Release 1.0 is commit ff66d90.** One `make signoff VARIANT=r4
TOP_VARIANT=t11 SIGNOFF_ARGS=--record` in a fresh clone of that commit with
an empty build folder built every level and signed it off: `lpm_stage`,
`lpm_fe` and `lpm_top` each reach SIGNOFF PASS (run closure-2), and `signoff
run --release` on the same databases passes at every level (stage and front
end 28 checks, top 29). The command itself ended with exit status 2, from
the project's own flat timing: one top port path missed hold by 3.3 ps
against the flat session's clock reference, which is not the top's.
Release 1.0 stays buildable: `git checkout ff66d90` and the same command
(until the top's reset mends, the current files built the same databases,
run record eco-1; the partitions still do, run top-reset-1). RTL freeze:
the RTL of commit 0c6298e; the top's own units changed after it (the reset
mends, commit df617c2).

**Release 1.1 is commit 2ba1398** (the build files of 13f09c0, with
`make signoff`'s own part complete). It keeps 1.0's stage (r4) and takes a
front end r5 and a top t12 made by ECO rounds on 1.0's routed databases
(Implementation review E1 to E7): the front end's worst setup +16.9 ps
(1.0: +2.7 ps), the top's worst slew 299.2 ps (311.6), the flat timing's
`scan_in[0]` path closed by a delay cell, two bench phases that kill the
last two catchable mutant kinds, and a sign-off configuration for each ECO
variant whose `[frozen]` section proves what the round changed. Its figures
were recorded in the working tree (run record-1.1, `--record`;
runs/signoff.csv). The release run (run release-1.1) was one `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of 13f09c0 made beside the locked
limits with an empty build folder (below, Release run), 2 h 24 min: it
rebuilt 1.0's databases (every hash of flow/release-1.0.sha1 equal), built
r5 and t12 by their rounds (the same hashes as record-1.1's), and each
level reached SIGNOFF PASS with the lock and the recorded figures compared
(stage 29 checks, front end 30, top 31); the chain flush and flat timing
passed. The four-state check and the measurements were not in that
command; they passed after it in the same clone, and a second release run
of commit 2ba1398, whose `make signoff` holds them (run release-1.1b, 2 h
19 min, exit status 0), gave the same hashes, the same verdicts and
figures, and every own check inside the command. Releases (doc/release.rst) gives both releases; Hand-off notes and
Integration notes (doc/handoff.rst, doc/integration.rst), what the NPU top
takes, come from release-1.1's databases (release-1.1b's are the same, hash for hash), as do the hand-off views (`make
handoff`: 30 views, manifest check passes).

**Release 1.2 adds speed grade g125 (1.25 GHz) and is not released
yet.** Its top is now g125u, on the mended RTL (above); the paragraph and
table that follow describe the grade as recorded before the mends, with
the top g125e. The grade runs `clk` at 800 ps in `func` at every level with
everything else as specified and the same cycle counts (Speed grade g125,
doc/speed_grade.rst); `SPEED_GRADE=g125` selects it, and release 1.1's
grade (g1125) builds as before from the same files. Its variants are stage
g125, front end g125e and top g125e (ECO rounds on the plain g125), each
signed off with `--record` in the working tree: stage and front end at
commit 107f149 (run g125-route-1), the top again at commit 8feb505 (run
g125-route-2, its round with five drivers sized up for slew at stage 3's
config inputs): SIGNOFF PASS at every level (28, 29 and 30 checks), flat
timing at 800 ps closed in both modes at SS and FF with no pin over its
slew limit, every chain flushes, the four-state check and the
measurements pass. The grade's first release
run, a fresh clone of 327c177 beside the locked limits (run release-1.2a),
did not pass: the front end's plain g125 came out with the recorded design
(its DEF byte for byte the record's) but other bytes in the router's
pin-access data, and the start check refused the front end's round; the
check now compares the DEF where the bytes differ (commit ed017f7, run
record release-1.2a); the rest of that run's graph, made in its clone
with the mended check (run rehearsal-1.2, not a release run), passed at
every level with `--release` and its own checks. Still to be made, each in
a session of its own: the grade's release run (`make signoff
SPEED_GRADE=g125 SIGNOFF_ARGS=--release`) and release 1.1's (`make signoff
SIGNOFF_ARGS=--release`) from one commit with the mend and g125-route-2's
top. The grade's hand-off is made (`make handoff SPEED_GRADE=g125` into
build/handoff-g125; Hand-off notes, speed grade g125, doc/handoff_g125.rst;
Pin plan tables, speed grade g125; Integration notes, Speed grade g125),
from the recorded databases (g125-route-1's partitions, g125-route-2's
top).

![lpm_top-g125 routed (top g125v, the mended top of grade g125; run hreadyout-1)](doc/images/g125/lpm_top_route.png)

| target at g125 (specification) | bound | measured (runs g125-route-1; top g125-route-2) |
|---|---|---|
| clock | 800 ps | 800 ps at every level (design files in designs/g125) |
| latency, pass, throughput | 60, 28 cycles; 1,996 / 996 | 43, 23 cycles; 2,000 / 1,000 per 1,000 cycles |
| setup / hold, extracted | 0 | stage +2.5 / +3.2 ps; FE +10.1 / +3.7 ps; top +10.3 / +0.9 ps |
| port registers | 40 ps (`clk`) | stage 31.3, FE 27.5, top 25.8 ps |
| worst slew at SS | 320 ps; the top 5% under (E4) | stage 297.3, FE 317.3, top 295.2 ps; flat netlist 317.2 ps (inside the front end) |
| static IR drop, levels added | 3% | 2.10% VDD, 2.58% VSS at the front end's cells (top 1.57% / 1.69% at its pins, FE 0.52% / 0.89%) |
| SLVT share | 35% | 7.6%, 3.0%, 5.9% |
| channels | 12 um | 6.102 um |
| flat timing, every hop | 0 | closed; least setup +30.5 ps, least hold +0.1 ps (both key inputs into the front end); no pin over its slew limit |
| outlines | release 1.1's | equal (16,206 / 13,180 / 92,429 um2) |

The figures below come from run release-1.1 (the release run's sign-off of
stage r4, front end r5 and top t12, each SIGNOFF PASS with the lock and the
record compared; every figure equals record-1.1's) unless a row names
another run.

## Targets and results

| target (specification) | bound | measured | source |
|---|---|---|---|
| IPv4 port to port, uncontended | at most 60 cycles | 43 cycles | bench `workload` in the sign-off runs of release-1.1 |
| walk pass with reissue turn-around | at most 28 cycles | 23 cycles | same runs |
| lanes | 3 or 4 | 4 | same runs |
| IPv4 throughput, 2 ports, no bank conflict | 1,996 per 1,000 cycles | 2,000 | same runs |
| IPv6 throughput, 1 port, no bank conflict | 996 per 1,000 cycles | 1,000 | same runs |
| both ports on one table (design review R2) | 2 IPv4 a cycle | 2,000 per 1,000 cycles | bench `sametable`, same runs |
| die area at RTL freeze | stage 16,300, front end 13,300, top 96,000 um2 | 16,206, 13,180, 92,429 um2 | sign-off runs of release-1.1 (goals; the ECO rounds keep every outline) |
| SLVT share per level | at most 35% | stage 7.4%, front end 3.0%, top 5.6% of the logic cells | `scripts/vt_share.tcl` on the final databases of release-1.1 |
| channels between partitions | at most 12 um | 6.048 and 6.102 um | `scripts/channels.tcl` on top t12's final database (release-1.1); the same since run t5 |
| setup / hold at SS and FF, extracted | 0 | stage +26.1 / +9.9 ps; FE +16.9 / +5.3 ps (1.0: +2.7 / +5.3); top +46.4 / +6.1 ps | sign-off runs of release-1.1 (slack) |
| clock-pin slew at TT | 60 ps (ASAP7) | stage 20.2 ps; FE 28.3 ps; top 29.4 ps | same runs (clocks) |
| port-register skew | 44.4 ps (`clk`), 125 ps (`hclk`) | stage 41.9 ps; FE 28.2 ps; top 32.4 ps (`clk`), 17.7 ps (`hclk`) | same runs (clocks) |
| worst slew at SS, signal pins | 320 ps; the top at least 5% under (Implementation review E4) | stage 298.1 ps; FE 306.2 ps; top 299.2 ps (1.0: 311.6 ps) | same runs (electrical) |
| static IR drop per rail, levels added | 3% | stage 0.59%; FE 1.07%; top 1.74% (VDD) / 1.72% (VSS) at the front end's pins with every partition's current; a bound of 2.81% at the front end's cells with its own drop added (VDD; 2.70% VSS) | same runs (ir); maps above |
| power at TT, workload | (reported) | 307.8 mW: front end 99.79, each stage 51.66 mW | same runs (power) |
| mutants caught (all / control) | 85% / 70% | top 93% / 85%; FE 97% / 80%; stage 100% / 100% | same runs (mutants) |
| RTL line and branch coverage | 90% | 100% / 100% at every level | same runs (coverage) |
| DRC and LVS | no class beyond a stock block's | pass at every level | same runs (drc, lvs) |
| flat timing across the levels, every hop, SS and FF, both modes | 0 | every hop closes; least hop setup +113.6 ps (fence `fe_top`, SS), least hop hold +10.8 ps (result `s3_top`, FF); the top's `scan_in[0]` path +10.0 ps of hold at FF (1.0: -3.3 ps) | `make signoff-own` of release-1.1; the `scan_in[0]` path from record-1.1's diagnostic on the same databases |

Flat timing of the final databases by hop group (release-1.1, `make
signoff-own`): the least slack of each group over SS and FF, with its hop
and corner, from runs/release-1.1/flat_timing_*.tsv (byte for byte
record-1.1's). Every hop closes; the
per-hop figures and the stations of each bus are in Hand-off notes, Bus
table.

| hop group | setup, `func` | hold, `func` | setup, `shift` | hold, `shift` |
|---|---|---|---|---|
| ring | +280.1 ps (`fe_s0`, SS) | +36.6 ps (`fe_s0`, FF) | +9391.2 ps (`fe_s0`, SS) | +72.8 ps (`s0_s1`, FF) |
| return | +291.0 ps (`s1_s0`, SS) | +37.0 ps (`s2_s1`, FF) | +9419.7 ps (`s1_s0`, SS) | +73.9 ps (`s2_s1`, FF) |
| key | +121.7 ps (`port_fe`, SS) | +20.2 ps (`port_fe`, FF) | +4142.2 ps (`port_fe`, SS) | +27.6 ps (`port_fe`, FF) |
| result | +187.3 ps (`top_port`, SS) | +10.8 ps (`s3_top`, FF) | +4234.0 ps (`top_port`, SS) | +76.0 ps (`s3_top`, FF) |
| config | +183.0 ps (`top_s3`, SS) | +52.8 ps (`top_s1`, FF) | +9294.1 ps (`top_s3`, SS) | +66.0 ps (`top_s2`, FF) |
| fence | +113.6 ps (`fe_top`, SS) | +122.4 ps (`fe_top`, FF) | +9224.7 ps (`fe_top`, SS) | +122.4 ps (`fe_top`, FF) |
| reset | +116.3 ps (`top_s3`, SS) | +136.8 ps (`top_s1`, FF) | +9227.4 ps (`top_s3`, SS) | +136.8 ps (`top_s1`, FF) |
| ahb | +936.2 ps (`port_top`, SS) | +20.8 ps (`port_top`, FF) | +4031.9 ps (`top_port`, SS) | +21.5 ps (`port_top`, FF) |

Cell counts after synthesis: stage 13,351 (plan 21,000), front end 20,205
(plan 19,000), top's own logic 3,410 (plan 13,000). As placed and routed
(sign-off's `placed_cells`, no fill, decap or tap, record-1.1 and
release-1.1): stage
22,732 (four times), front end 33,183, top 5,773, together 129,884 against
the plan's 116,000 (the top's sign-off figure `all_levels_cells`, which counts
differently, is 73,333). `LANES` is at its planned maximum of 4, and nothing
was added to reach a size.

Outlines at freeze: stage 120.042 x 135 um, front end 97.632 x 135 um, die
615.600 x 150.144 um.

## Sign-off runs

| level | variant | commit | run | verdict |
|---|---|---|---|---|
| `lpm_stage` | r4 | ff66d90 (fresh clone) | closure-2, `--record`; then `--release` | SIGNOFF PASS, 27 checks; `--release` 28 |
| `lpm_fe` | r4 | ff66d90 (fresh clone) | closure-2, `--record`; then `--release` | SIGNOFF PASS, 27 checks; `--release` 28 |
| `lpm_top` | t11 | ff66d90 (fresh clone) | closure-2, `--record`; then `--release` | SIGNOFF PASS, 28 checks; `--release` 29 |
| `lpm_stage` | r4 | a14b2c2 (working tree) | record-1.1, `--record` | SIGNOFF PASS, 28 checks (lock compared) |
| `lpm_fe` | r5 (ECO of r4) | a14b2c2 (working tree) | record-1.1, `--record` | SIGNOFF PASS, 29 checks (lock, frozen) |
| `lpm_top` | t12 (ECO of t11) | a14b2c2 (working tree) | record-1.1, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels) |
| `lpm_stage` | r4 | 13f09c0 (fresh clone beside the locked limits) | release-1.1, `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS, 29 checks (lock, record) |
| `lpm_fe` | r5 (ECO of r4) | 13f09c0 (same clone) | release-1.1 | SIGNOFF PASS, 30 checks (lock, frozen, record) |
| `lpm_top` | t12 (ECO of t11) | 13f09c0 (same clone) | release-1.1 | SIGNOFF PASS, 31 checks (lock, frozen, levels, record) |
| all three | r4, r5, t12 | 2ba1398 (fresh clone beside the locked limits) | release-1.1b, `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS, 29, 30 and 31 checks; own checks with `xcheck` and `measure-final` pass; exit 0 |
| `lpm_stage-g125` | g125 | 107f149 (working tree) | g125-route-1, `--record` | SIGNOFF PASS, 28 checks (lock compared) |
| `lpm_fe-g125` | g125e (ECO of g125) | 107f149 (working tree) | g125-route-1, `--record` | SIGNOFF PASS, 29 checks (lock, frozen) |
| `lpm_top-g125` | g125e (ECO of g125) | 107f149 (working tree) | g125-route-1, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels); replaced by g125-route-2 |
| all three, grade g125 | g125, g125e, g125e | 327c177 (fresh clone beside the locked limits) | release-1.2a, `make signoff SPEED_GRADE=g125 SIGNOFF_ARGS=--release` | no verdict: stopped after the start check refused the front end's round (bytes differ, DEF equal) |
| all three, grade g125 | g125, g125e, g125e (g125-route-1's top) | 327c177 with the mended start check copied in (release-1.2a's clone) | rehearsal-1.2, the same command continued; not a release run | SIGNOFF PASS, 29, 30 and 31 checks with record compared; own checks pass |
| `lpm_top-g125` | g125e (ECO of g125, five drivers sized up) | 8feb505 (working tree) | g125-route-2, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels); worst slew 295.2 ps |
| `lpm_stage` | r4 (rebuilt, hashes of flow/release-1.0.sha1) | df617c2 (working tree) | top-reset-1 | SIGNOFF PASS, 29 checks (lock, record) |
| `lpm_stage-g125` | g125 (rebuilt, the record's files) | df617c2 (working tree) | top-reset-1 | SIGNOFF PASS, 29 checks (lock, record) |
| `lpm_fe` | r5 (rebuilt, release 1.1's hashes) | 353ae8c (working tree) | top-reset-1 | SIGNOFF PASS, 30 checks (lock, frozen, record) |
| `lpm_fe-g125` | g125e (rebuilt, the record's files) | 353ae8c (working tree) | top-reset-1 | SIGNOFF PASS, 30 checks (lock, frozen, record) |
| `lpm_top` | t14 (ECO of t13, the mended RTL; first change list) | c489fe3 (working tree) | top-reset-1, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels; record written): setup +47.5 ps, hold +1.1 ps, port skew 35.4 ps, worst slew 310.8 ps; replaced by top-reset-2 |
| `lpm_top-g125` | g125u (ECO of g125t, the mended RTL) | c489fe3 (working tree) | top-reset-1, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels; record written): setup +17.8 ps, hold +0.5 ps, port skew 27.9 ps, worst slew 291.8 ps |
| `lpm_top` | t14 (ECO of t13: delay cell for E3, five drivers sized for E4) | abadd6c (working tree) | top-reset-2, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels; record written): setup +47.5 ps, hold +1.1 ps, port skew 35.4 ps, worst slew 300.5 ps; own checks exit 0 |
| `lpm_top`, `lpm_top-g125` | t15 and g125v (functional ECO rounds on t14 and g125u) | 6870faa (working tree) | hreadyout-1, `--record` | SIGNOFF FAIL, 29 of 30 checks: `levels` (the partitions' reports older than the RTL change); replaced by the runs below |
| `lpm_stage`, `lpm_fe`, `lpm_stage-g125`, `lpm_fe-g125` | r4, r5, g125, g125e | 030758d (working tree) | hreadyout-1 | SIGNOFF PASS, 29, 30, 29 and 30 checks (lock, frozen at the front ends, record compared) |
| `lpm_top` | t15 (functional ECO of t14: `ahb_hreadyout` takes the port's `hresetn`) | 030758d (working tree) | hreadyout-1, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels; record written): setup +47.5 ps, hold +1.1 ps, port skew 35.4 ps, worst slew 300.5 ps; own checks exit 0 |
| `lpm_top-g125` | g125v (functional ECO of g125u) | 030758d (working tree) | hreadyout-1, `--record` | SIGNOFF PASS, 30 checks (lock, frozen, levels; record written): setup +17.8 ps, hold +0.5 ps, port skew 27.9 ps, worst slew 291.8 ps; own checks exit 0 |

`runs/signoff.csv` holds the figures recorded by the record-1.1 runs,
which the release run of 1.1 compared, and the grade's rows (names
`LEVEL-g125`) recorded by g125-route-1; the top's rows of both grades were
recorded again by top-reset-1 (g125u), top-reset-2 (t14) and hreadyout-1
(t15, g125v). runs/ has a record of each run that decided something:
hreadyout-1 (`ahb_hreadyout` in reset, the functional rounds t15 and
g125v), g1125-handoff-2 and g125-handoff-2 (the hand-off from them),
top-reset-2 (t14's round again
for flat hold and slew), g125-handoff-1 (the grade's hand-off from g125u),
top-reset-1 (the mended top at both grades),
reset-mend-1 (the reset faults in the unit bench), release-1.2a (the grade's first release run and
why it stopped), rehearsal-1.2 (the rest of its graph with the mended
check), g125-route-2 (the top's round again, slew), g125-route-1 and
g125-place-1 (the grade),
release-1.1 (the release runs of 1.1, release-1.1b
in the same record), record-1.1
(the figures of 1.1), rehearsal-1.1
(the release graph after the plain builds), eco-1 (the ECO
stage's router: causes and mend, and the rounds of 1.1), closure-2 (release
1.0's build), top-clock-1, stage-eco-2, closure-1 and the earlier ones;
runs/runs.csv lists them.

## Closed and open

Closed:

- Specification, interface and review tables (Aoudad-LPM specification,
  Aoudad-LPM interface, Design review), with the implementation review
  rows C1 to C12 and E1 to E7; reference model with 62 tests.
- RTL of all three levels at full size, frozen; the top-level bench (12 runs)
  passes on the RTL from zero, all-ones and random starts (Verification),
  and on the netlists of every level in sign-off's gate simulation
  (record-1.1).
- Constraints for `func` and `shift` at every level, with the partition hops'
  minimum budgets derived from the routed views (Timing constraints,
  Partition hops).
- Release 1.0: every level at SIGNOFF PASS from one `make signoff` of a
  fresh clone (closure-2), and `signoff run --release` on those databases.
- Release 1.1 (commit 2ba1398; run release-1.1b, all own checks inside the
  command and exit 0; run release-1.1 of 13f09c0 before it): one `make
  signoff SIGNOFF_ARGS=--release` of a fresh clone made beside the locked
  limits rebuilt
  1.0's databases with equal hashes, built r5 and t12 as recorded, and
  signed off every level with the lock and the record compared (E7
  closed); the hand-off views, Hand-off notes' tables and Integration notes
  come from its databases.
- Release 1.1, recorded: stage r4, front end r5 and top t12 at SIGNOFF PASS
  in the working tree with `--record` and the lock compared (record-1.1);
  `frozen` passes at both ECO variants (front end: cells added 2, removed 0,
  resized 3, moved 2, nets rerouted 249; top: 1, 0, 4, 2, 58), and
  `levels` at the top on r4's and r5's GDS.
- The ECO stage (E1, E2): one round a level on the routed base of a named
  variant, after the base's hashes match release 1.0's; the change list
  and its margins in flow/BLOCK/eco.tcl; only the nets whose pins changed
  are routed, in passes of their own sessions; both 1.1 rounds end with 0
  routing violations (run eco-1, which finds the causes of stage-eco-2's
  157 violations).
- Margins (E4): the front end's worst setup +16.9 ps at SS (1.0: +2.7); the
  top's worst slew 299.2 ps, 6.5% under 320 (1.0: 311.6).
- Flat timing (E3, C12): the top's `scan_in[0]` path holds by +10.0 ps at
  FF (1.0: -3.3 ps) with a delay cell, the flat check unchanged; every hop
  closes at SS and FF in both modes, and every chain of every level
  flushes on the routed netlists (record-1.1).
- Mutants (E5): the last two catchable kinds are killed by two phases of
  the `contended` run, each fault shown failing its run by `make
  check-mutant-tests`; 28 of 30 at the top, 29 of 30 in the front end.
- Release 1.0's top is reproduced from the current files, hashes equal
  (E6, after one walk over the output ports replaced two).
- A rehearsal of `make signoff`'s graph after the plain builds, on
  record-1.1's databases (run rehearsal-1.1): both ECO rounds came out bit
  for bit as recorded, and each level's sign-off passed with `record`
  compared (stage 29 checks, front end 30, top 31); the own checks pass. It
  found one fault of the target, the status marks of the sign-off runs,
  mended in commit d5b1d4c.
- Clock: each clock's registers balanced against their own mean (C10);
  GDS: each partition's via cells carry its own name (C9); power grid
  sized from a current budget, the worst supply at most 2.81% with the
  top's drop added (a bound).

- Speed grade g125 built and recorded (runs g125-place-1 and
  g125-route-1; Design review rows G1 to G4 and F1 to F3): placement
  trial with path classes at every level, the grid strengthened at the
  grade (bump rows 18.9 um apart, front-end M5 pairs at 2.7 um; summed
  drop 2.10% / 2.58%), port registers raised up the tree at the stage,
  ECO rounds at the front end (useful skew on both candidate selects) and
  the top (the front end's clock pin and result lane 0's gate), every level
  SIGNOFF PASS with `--record`, flat timing closed, own checks pass.
- Release 1.1 with the grade's files: stage r4, front end r5 and top t12
  signed off again with the split configurations and the grade-aware
  SDCs, SIGNOFF PASS at every level with `record` compared (29, 30 and 31
  checks), summaries as release-1.1's (run g125-route-1); every SDC writes
  release 1.1's constraints at g1125 (run g125-place-1).
- The grade's hand-off (Hand-off notes, speed grade g125; Pin plan
  tables, speed grade g125; Integration notes, Speed grade g125): `make
  handoff SPEED_GRADE=g125` writes 30 views with the manifest's speed grade
  into build/handoff-g125 (check passing; the manifest check fails mode
  SDCs of another grade), budget and bus tables from the grade's flat
  timing, the pin plan holds on the grade's views; every pin of `lpm_top`
  is where release 1.1 has it (the recorded databases: g125-route-1's
  partitions, g125-route-2's top). Release 1.1's hand-off from the same
  files gives release-1.1's clock-to-output figures.
- Slew at the far end of boundary nets (G6): the grade's top round sizes
  up the five drivers of stage 3's write data (stage 3's `cfg_wdata[11]`
  was at 320.9 ps, unjudged by sign-off), and flat timing judges every pin
  of the flat netlist against its slew limit (runs g125-route-2; it fails
  the first g125e, passes release 1.1's t12 at 306.2 ps and the grade's
  present databases at 317.2 ps).
- Start check by content (G5): where a start database's bytes differ from
  the record, its DEF is compared (commit ed017f7), since the router's
  pin-access data can change order between runs (run release-1.2a).
- CI in a fresh clone with an empty HOME: commit 1b75957, 19 of 19 steps
  in 19 min 39 s; commit ec35d4f (the start check's content cases, the
  flat slew check, the grade's hand-off), 19 of 19 in 18 min 25 s; commit
  f720de2, 19 of 19 in 18 min 8 s; commit dd4c478 (the grade's names made
  by one helper), 19 of 19 in 18 min 32 s; commit 904a8e1 (the top's reset
  mends, with the top's unit benches as a step of their own), 20 of 20 in
  36 min 53 s beside the tops' builds (nice 10); commit abadd6c (t14's
  round of top-reset-2, check-bus-table's copied cases), 20 of 20 in
  29 min 43 s (nice 10); commit 030758d (`ahb_hreadyout` in reset, the
  functional rounds), 20 of 20 in 46 min 35 s beside the sign-off runs
  (nice 10); commit ba35089, 20 of 20 in 28 min 1 s. The commits after
  ba35089 change documents and run records only.
- ECO records (F2, F3): every cell a round adds, resizes or removes names
  its cause, and the record gives each clock's mean arrival and the
  port-register window before and after the round (release 1.1's r5,
  rebuilt with them, keeps its hashes). The grade's rounds put back the
  kept wires that the router rewrote with other RULE marks only (F1), so
  `nets_rerouted` counts changed wires (50 and 16).

- The top's reset faults (FENCE, ROOT and NODE_HI writes completed with
  OKAY and then dropped or applied late around resets): the AHB slave and
  the command queue mended, each fault shown by the top's unit bench on
  release 1.1's RTL and passing after the mend (reset-mend-1); CI runs
  that bench. Each grade's top laid out again (t13 and t14; g125t and
  g125u) on its unchanged partitions (top-reset-1, top-reset-2).
- Top t14's flat hold and slew (run top-reset-2): the `scan_in[0]` path
  into `trunk_cmd[67]/SI`, -0.8 ps at FF in flat timing after t14's first
  change list, takes a delay cell as in release 1.1's round (E3); the
  worst slew, 310.8 ps, is 300.5 ps (6.1% under 320, E4) with five of
  stage 3's write-data drivers sized up. A first build with two sized
  pushed a third pin to 322.8 ps and failed the flat slew check; the
  second passes sign-off and `make signoff-own` (exit 0).
- The hand-off views and notes made again at both grades: grade g125
  from g125u (g125-handoff-1: Hand-off notes, speed grade g125, its pin
  plan tables, Integration notes, Speed grade g125), grade g1125 from
  stage r4, front end r5 and t14 (g1125-handoff-1: Hand-off notes, Pin
  plan tables, the rest of Integration notes; flat `scan_in[0]` hold
  +9.6 ps, least hop hold +3.2 ps, worst flat slew 306.2 ps). Both were
  made from the working tree's databases, not from a release run's.
- `ahb_hreadyout` high at every `hclk` edge in fabric reset, from
  power-up on (run hreadyout-1; commits 11e6fe1, 6870faa, 030758d): the
  slave's hold of a data phase takes the port's `hresetn`; the top's unit
  bench checks every edge in reset with no exception (36 errors on the
  slave before, seeds 1 to 4 and Verilator pass after); a second bench of
  the top catches the one new control mutant; functional ECO rounds t15
  and g125v bring the change into the routed tops; the partitions and the
  tops signed off again, SIGNOFF PASS at every level at both grades; own
  checks exit 0 at both grades; the hand-off made again from t15 and
  g125v (g1125-handoff-2, g125-handoff-2), from the working tree's
  databases.

Open:

- Release 1.2: the grade's release run and release 1.1's release run from
  one commit with the start check's mend (ed017f7 or later), each in a
  session of its own (Design review G1, G5). Since the top's reset mends
  and the `ahb_hreadyout` change, the grade's release run builds top g125v
  (through g125t and g125u) and the default grade's `make signoff` builds
  t15 (through t13 and t14); release 1.1 (t12) is built from its own
  commit, 2ba1398, so "release 1.1's release run from the same commit" now
  means the default grade of the current files, whose top is t15. The
  plain tops t13 and g125t are synthesised from commit 904a8e1's RTL, which
  a clone without the repository's history cannot extract (the build then
  stops). The grade's first release run
  (release-1.2a, 327c177) did not pass: the start check refused the front
  end's round on a database with the recorded design and other bytes.
- The hand-off of both grades was made from the databases in the working
  tree (g1125-handoff-1, g125-handoff-1), not yet from a release run's.
- Small margins at the grade: stage setup +2.5 ps and hold +3.2 ps, top
  hold +0.5 ps (g125u, and g125v after it), the key inputs' hold in flat timing +2.8 ps (the
  two buffers at the front end's clock pin trade it for setup), worst
  slew 317.3 ps in the front end (0.8% under 320; the top's is 291.8 ps).
  At grade g1125 the top's hold is +1.1 ps (t14, and t15 after it) and
  the least hop hold in flat timing +3.2 ps.
- The flat slew check stands in for a judgement that no level's sign-off
  makes: each partition is signed off with its SDC's driving cell at its
  inputs, not with the top's real drivers (G6); the partitions' views do
  not carry the slew their inputs may take.
- F1 is mended for every round but release 1.1's r5, which keeps the
  stage as released, and whose `nets_rerouted` (249) still counts the
  rewritten wires (t12's 58 too, at its own commit).
- The ECO router reports violations in its first iteration on wiring that
  it then clears (run eco-1).
- Small margins left: the stage's port skew 41.9 ps against 44.4 ps; the
  front end's hold +5.3 ps.
- A round that re-routes a signal net changes its neighbours' coupling,
  clock nets' too: in t12 the clock net `clknet_1_0_0_clk` lost 2.1 fF
  next to the re-routed `trunk_cmd[56]`, and the top's mean `clk` arrival
  moved from 462.3 to 460.4 ps at SS with every clock cell and wire kept
  (run release-1.1, The top's clock arrival). In the first build of t14's
  round in run top-reset-2, `station_wdata[275]` kept its wire but its
  extracted capacitance rose from 9.27 to 12.91 fF as the routes beside it
  changed, taking stage 3's `cfg_wdata[19]` from 266 to 322.8 ps of slew;
  the flat slew check failed it, and the final build sizes its driver. No
  check bounds such changes before routing; sign-off and flat timing time
  the result.
- Repeated code left as built: the bench's two per-port fork blocks in the
  admission phase; three flat-session diagnostics in runs/ that load the
  design alike (g1125-handoff-1's `flat_scan_in.tcl` is record-1.1's with
  t14's first scan register); the run-record scripts
  `g125-handoff-1/pin_compare.py` and `g1125-handoff-1/pin_positions.py`
  share their argument boilerplate; `backend::split_fanout` in flow/lib/clock.tcl inserts a
  cell as the ECO stage's `eco::insert_cell` does, but belongs to release
  1.0's build, whose hashes the release run checks.
- The SRAM macros have only typical views: timing through them and their
  power rest on typical models with a 10% derate (Integration notes, What
  was not checked).
- Mutant survivors (four at the top in run hreadyout-1, five in the front
  end in record-1.1) stand with the reasons of Verification, Mutants and
  coverage; none of them is known to be catchable. At the top, the
  control survivor that the `ahb_hreadyout` change brought is caught only
  by the second bench of the top, which a release's bars do not count:
  by the main bench alone the top's control mutants are 17 of 20 (85.0%,
  the bar 14 of 20).

## Tools

The project needs the installed tools and nothing else: `signoff` (the
project's sign-off: only SIGNOFF PASS counts), OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module)
and Python 3 with pytest.

## Use

- `make ci`: the test command, run by `.ci/run` on every landing (model
  tests, own checks on bad input, the top's unit benches, the mutant
  patches, lock, design, bench,
  coverage and mutants at every level, both partitions placed and
  measured, early sign-off, and the 1.25 GHz grade's bench at 0.8 ns). In
  a fresh clone of commit 107f149 with an empty HOME, `.ci/run` passed 19
  of 19 steps in 22 min 55 s, beside sign-off runs on the same machine; at
  2ba1398, 18 of 18 in 16 min 33 s. The commits after 107f149 change
  documents and run records only.
- `make vectors`: regenerate the bench vectors from the model.
- `make place-stage place-fe place-top`: the flow through placement;
  `make measure-stage measure-fe channels-top image-top` for the figures.
- `make cts-fe route-fe finish-fe views-fe` (and `-stage`): the back end of
  the plain flow; `make finish-top` the top (see flow/lpm_top/rules.mk).
- Speed grade: `SPEED_GRADE=g125` on any command builds and signs off the
  1.25 GHz grade in its own variants, configurations and folders (Speed
  grade g125); `make signoff SPEED_GRADE=g125` is the grade's whole run,
  and `make grade-sources SPEED_GRADE=g125` writes the top's bump points
  into signoff/g125/lpm_top_sources.toml after a change of the die or grid.
- Variants: each level's is `STAGE_VARIANT`, `FE_VARIANT`, `TOP_VARIANT`
  (each `VARIANT` unless given). With no variant on the command line they
  are stage r4, front end r5 and top t15 (grade g1125), or g125, g125e
  and g125v (`SPEED_GRADE=g125`): flow/release.mk, which also lists the
  ECO variants with their bases. The top is built by the plain flow on
  its partitions' release variants (t13, g125t, from commit 904a8e1's
  RTL), then by its rounds (t14 then t15; g125u then g125v).
- `make eco-fe` and `make eco-top` (and `eco-stage`): the ECO round of an
  ECO variant on its base (flow/lib/eco.rules.mk), after `make
  check-start-fe` (or `-top`, `-stage`) finds the hashes of the plain
  variant under it equal to the grade's start list; a round on an ECO
  variant runs that variant's round first, and a functional round (t15,
  g125v) synthesises the current RTL for sign-off's equivalence; a partition's round also writes its views to
  build/flow/views/BLOCK/VARIANT, which the top's round and sign-off read.
- `make signoff`: the default grade's release variants. Builds the plain
  bases (both partitions, the front end's ECO round, then the top on the
  release partitions), the ECO variants, signs off each level (an ECO variant with signoff/LEVEL_eco.toml, whose
  `[frozen]` takes the except list its round wrote), then the chain flush
  and flat timing; `SIGNOFF_ARGS=--record` or `--release`. Releases 1.0
  and 1.1 are built from their commits (ff66d90, 2ba1398), since their tops
  are of the RTL before the reset mends. `make
  images-route ir-maps` draws the routed pictures and the IR maps.
- `make handoff`: the hand-off views in build/handoff with MANIFEST.json;
  `make pin-plan`, `make bus-table FLAT_SOURCE=signoff` and `make
  budget-table` write the tables of Hand-off notes.
- `make signoff-own`: the project's own checks of the signed-off
  databases, the last part of `make signoff`: chain flush of each level,
  flat timing and, added after release 1.1's release run, the four-state
  check (`make xcheck`) and the final measurements (`make measure-final`:
  SLVT share of each level against 35%, the top's channels against
  12 um). In release 1.1's run the own part was the flush and flat
  timing; the four-state check and the measurements ran after it in the
  same clone on its databases, and the release run of 2ba1398 ran them
  inside the command (runs release-1.1 and release-1.1b).
- `make flush-stage flush-fe xcheck flat-timing`: the project's own checks;
  `make check-measure check-scan check-handoff check-gds-via-names
  check-ir-map check-budget-table check-start-hashes check-mutant-tests`
  their bad-input cases.

### Release run

The release run of 1.1 is one command in a fresh clone made in the folder
beside the locked limits (so that `signoff lock` finds them and every run
compares the lock), with `build/` a link to an empty cache folder:

```sh
git clone REPOSITORY aoudad-1.1 && cd aoudad-1.1   # beside the locked limits
mkdir -p /var/cache/aoudad-1.1/build && ln -s /var/cache/aoudad-1.1/build build
make signoff SIGNOFF_ARGS=--release
```

Run release-1.1 (commit 13f09c0) took 2 h 24 min on 15 cores: the plain
partitions 42 min (stage) and 77 min (front end, beside the stage), the
top 24 min beside the front end's round (18 min); then the partitions'
sign-off runs beside the top's round (8 min), which ended 14 min after the
top's build; the top's sign-off, 24 min after its round; and the own
checks, 6 min (runs/release-1.1.rst).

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
