Integration notes
=================

These notes give the NPU top what it needs to place ``lpm_top`` in its chip.
They gather what the other documents specify and what the runs measured, and
each figure names the document or run that it comes from. Figures that only
the final signed-off databases can give come from the present databases of
the 1.125 GHz grade: stage r4 and front end r5 (release 1.1's partitions,
rebuilt with their recorded hashes and signed off again in runs
top-reset-1 and hreadyout-1) and top t15 (the mended top: t13 by the plain
flow, t14 by an ECO round on it, t15 by the functional round on t14 that
holds ``ahb_hreadyout`` high in reset; its sign-off with ``--record`` in
run hreadyout-1), with the views, flat timing, drop maps and clock
arrivals made from them in run g1125-handoff-2. Release 1.1
(commit 2ba1398, release run release-1.1; Releases) has the same
partitions and top t12; a figure of t12 given here is named as release
1.1's.
Positions are in um in the block's own R0 frame, origin at its lower left.

The block
---------

``lpm_top`` is Aoudad-LPM, the longest-prefix-match lookup coprocessor of
one packet-engine cluster: a hard block of 615.600 x 150.144 um that holds
the front end and four stage partitions in one row above a south strip
(Top-level floorplan, Outline). It takes keys on two credit ports at its
west edge, returns each result by tag on one of four result lanes at its east
edge, and has its tables written over a 32-bit AHB-Lite slave at its south
edge. From the chip it needs the core clock ``clk`` at 1.125 GHz and the
fabric clock ``hclk`` at 400 MHz, asynchronous to each other; one active-low
reset for each; a scan interface of seven chains; VDD and VSS from a bump
array over the whole die; and layers M8 and M9 over the die for its own
supply mesh, with no NPU wiring there.

Clocks
------

=========  ====================  =========  ==============  ===================================
port       ``func``              ``shift``  setup / hold    pin, south edge, M5
                                            uncertainty
=========  ====================  =========  ==============  ===================================
``clk``    888.9 ps (1.125 GHz)  10 ns      27 / 8 ps       x = 307.788, the middle of the die
``hclk``   2.5 ns (400 MHz)      10 ns      75 / 8 ps       x = 297.900, west end of the AHB
                                                            group
=========  ====================  =========  ==============  ===================================

The periods and uncertainties are those of Timing constraints, Clocks;
jitter of the delivered clocks has no budget of its own beyond these
uncertainties. Pin positions are those of the floorplans of runs t5, t6 and
t8 (Top-level floorplan, Pin plan), the same in t14
(runs/g1125-handoff-1/pin_positions.txt) and in t15, whose every pin is
t14's (runs/g1125-handoff-2/pin_compare.txt). Inside the block, ``clk`` drives
a spine along the south strip (y = 7 um, a repeater every 60 um) to each
partition's clock pin and a tree of the top's own registers; the clock step
balances the two at the slow corner to within 10 ps (Top-level floorplan,
Clock; t13: the partitions' registers 7.9 ps after the top's on average,
each partition +3.2 to +14.6 ps from the top's mean, when the spine is
built), and the buffers and repairs after it left the partitions'
registers within 18.0 ps of the mean
(runs/g1125-handoff-1/handoff/top_clock_step.txt). t14 is an ECO of t13
and t15 of t14, each keeping its base's clock tree (sign-off's ``frozen``
check, runs top-reset-2 and hreadyout-1).
``hclk`` clocks only the top's own registers in the south strip: the AHB
slave, the write side of the command queue and the fabric scan chain.

Insertion delay from each clock port to its registers (least / mean / most,
ps), as the NPU's tree sees it: the top's own registers on extracted
parasitics, each register midway between its early and late arrival, from
the final report of top t15 (run hreadyout-1;
runs/g1125-handoff-2/handoff/top_clock_arrival.txt); the means equal the
``clock_arrival`` figures of its sign-off. The partitions' registers are
brought to the ``clk`` mean by the spine (within 18.0 ps at SS and 12.2 ps
at FF at the clock step of t13, whose tree t14 and t15 keep).

=========  =========================  =========================
clock      SS                         FF
=========  =========================  =========================
``clk``    395.8 / 451.2 / 497.1      241.0 / 282.7 / 320.2
``hclk``   161.3 / 179.9 / 213.8      89.3 / 100.8 / 122.5
=========  =========================  =========================

Release 1.1's t12 had 422.6 / 460.4 / 507.1 and 253.8 / 286.3 / 325.2 ps
on ``clk`` and 162.6 / 177.0 / 207.2 and 89.5 / 99.1 / 117.4 ps on
``hclk`` (run release-1.1, runs/release-1.1/top_clock_arrival.txt). t15's
``clk`` mean, as t14's, is 9.2 ps earlier at SS and its spread wider (101.3 against
84.5 ps); the NPU balances against the mean only.

**Target for the NPU's clock tree.** Every port budget counts from the mean
clock arrival at the top's own registers, which sign-off measures on the
built tree (Timing constraints, Port budgets); the partitions, macros at
that level, do not count in the mean, but the spine brings their registers
to it (within 18.0 ps at SS and 12.2 ps at FF at the clock step of t13,
run top-reset-1, whose tree t14 and t15 keep).
Sign-off holds every register on a port path within 5% of the period of the
mean, 44.4 ps for ``clk`` in ``func`` (Top-level floorplan, Clock); t15's
sign-off measured 35.4 ps on ``clk`` and 22.4 ps on ``hclk`` at SS (run
hreadyout-1). The NPU
should therefore balance the block's ``clk`` pin as a sink whose insertion
delay is the mean above, not the minimum or the maximum, against its own
registers on the key and result paths, and likewise ``hclk`` against its
AHB registers. With s the NPU register's clock arrival minus the block's
mean, a positive s is taken from the setup budget of the paths that the NPU
launches (inputs to the block) and from the hold margin of those it
captures; a negative s the other way round.

**Relation between the clocks.** ``clk`` and ``hclk`` are asynchronous, with
no phase relation (the documents time them only at the periods above), and
every port belongs to one clock, so no boundary path crosses. All crossings lie
inside (Top level, Clocks and resets): the command queue's Gray-coded
pointers, its flush requests and acknowledges and the Gray-coded fence
counts, each through a two-flop synchroniser, and the queue words, which
``clk`` reads only behind the synchronised write pointer. The constraints
bound each crossing to one ``clk`` period (Timing constraints, Exceptions).

Resets
------

====================  =================  ===============================================
port                  minimum length     polarity and synchroniser
====================  =================  ===============================================
``rst_n`` (core)      16 ``clk`` cycles  active low, asserted asynchronously into two
                                         flops on ``clk`` and released through them;
                                         each partition registers it once more
``hresetn`` (fabric)  8 ``hclk`` cycles  active low, the same on ``hclk``; drives the
                                         AHB slave and the command queue's write side;
                                         unsynchronised, holds ``ahb_hreadyout`` high
====================  =================  ===============================================

Order: the specification imposes none. Either reset may be asserted at any
time, together or alone, and released in any order, but each must be held
for its minimum length while both clocks run (Aoudad-LPM interface, Clocks
and resets): the command queue's pointers are cleared by a handshake across
both domains (Aoudad-LPM specification, Command queue and resets). The
ports are not timed against either clock: the constraints bound only the
paths from each port, to its synchroniser and from ``hresetn`` to
``ahb_hreadyout``, to one period of its clock, and the removal check does
not apply (Timing constraints, Exceptions). The top's Liberty views carry
that path as a combinational arc from ``hresetn`` to ``ahb_hreadyout``
(its rise after ``hresetn`` falls: 141.4 ps at SS and 73.7 ps at FF into
5.76 fF; ``build/handoff/lpm_top/lpm_top_SS.lib`` and ``_FF.lib`` of run
g1125-handoff-2). What the chip must do around them:

* During ``hresetn``, AHB masters drive IDLE, as AHB-Lite requires; the
  slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low at every
  ``hclk`` edge, from power-up on. A transfer
  started in any cycle after the release is served, with wait states until
  the slave has left reset (Aoudad-LPM interface, Resets).
* When ``keyN_rdy`` falls (within 3 ``clk`` cycles of ``rst_n`` falling), a
  key sender sets its credit count to zero, treats all its outstanding tags
  as lost and sends nothing until ``keyN_rdy`` rises and returns 8 credits.
* While STATUS.CORE_RESET reads 1, writes to FENCE, ROOT and NODE_HI get an
  ERROR response; it falls at most 15 ``hclk`` cycles after ``rst_n`` rises.
* Node memory is not cleared by any reset and is undefined at power-up:
  software writes every node that a walk can reach before it makes a root
  entry valid (Aoudad-LPM specification, Step at a node).

Scan
----

Seven chains, one for each clock domain of each level (Scan, Chains); the
four reset-synchroniser flops are the only flops off them. Lengths are those
of the chain flushes of the routed levels:

=====  ========  ============  ==========  ============  ===================
chain  clock     level         flops       output        run
=====  ========  ============  ==========  ============  ===================
0      ``clk``   top core      624         not inverted  hreadyout-1 (t15)
1      ``hclk``  top fabric    717         inverted      hreadyout-1 (t15)
2      ``clk``   front end     6,148       not inverted  hreadyout-1 (r5)
3-6    ``clk``   stages 0-3    3,811 each  inverted      hreadyout-1 (r4)
=====  ========  ============  ==========  ============  ===================

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. Every chain flushes
on the routed netlists of stage r4, front end r5 and top t15, with the
lengths and inversions above (the own checks of run hreadyout-1,
runs/hreadyout-1/own_checks_g1125.txt). The partitions' chains are release
1.1's; release 1.1's top t12 had 623 flops on chain 0 and 713 on chain 1,
both inverted. In t14, and so in t15, the first flop of chain 0
(``trunk_cmd[67]``) takes ``scan_in[0]`` through a delay cell (HB1xp67)
for hold; the chain's length is unchanged by it.

* Shift: ``scan_en`` 1, ``clk`` and ``hclk`` both at 10 ns (100 MHz). Each
  flop inverts (the ASAP7 scan flop has only QN), so a chain's output is
  inverted when its length is odd. One chain a clock, ordered by placement,
  so there is no lockup latch in the block; a chain that the NPU joins to
  one of the other clock needs its own.
* ``scan_en`` is a ``clk`` input; it is 0 in ``func`` and must be held there
  by the NPU. While it is 1 every clock gate is enabled.
* Scan ports have 55% of their chain clock's period outside: 5500 ps in
  ``shift``; 489 ps (``clk``) and 1375 ps (``hclk``) in ``func``.
* Chain flush (Scan, Chain flush): a functional simulation of the gate
  netlist in shift mode, every other input at 0. Each chain must give a
  known pattern back after exactly as many cycles as it has flops, inverted
  as its report says, and the netlist's scan flops must number the sum of
  the chain lengths, so no flop is left off. At the top each partition is a
  one-flop stub, which checks the top's wiring to chains 2 to 6; the
  partitions' chains are flushed at their own level. A broken scan input is
  seen to fail it.

Power
-----

One voltage domain, VDD and VSS; the power figures are at 0.7 V. The
block's supply pins are its M9 straps over the whole die. M8 (horizontal)
and M9 (vertical) carry supply only: 2.0 um straps 0.7 um apart at a 5.4 um
pitch, VSS first, 37% of each layer for each rail (Top-level floorplan, Power
grid). The drop analysis feeds them from this bump array (Top-level
floorplan, Bumps):

============  ==============================================================
array         23 columns x 4 rows, centred on the die
pitch         27.0 um in x, 37.8 um in y
pad           16 um
bump centres  x = 10.800 + 27.0 c (c = 0 to 22); y = 18.372, 56.172, 93.972,
              131.772
rails         checkerboard, VDD at the south-west corner (row + column even);
              46 bumps a rail, nearest bumps of a rail 46 um apart, about
              2,000 um2 a bump
============  ==============================================================

IR budget: 3% static drop per rail (Top-level floorplan, Power grid),
counted from the bumps to the cells with the partitions' own drops
included: 1.5% in a stage and 1.5% in the top's grid at it; 1.2% in the
front end and 1.8% in the top's grid at it. Sign-off models each bump as
ideal sources, three points 6 um apart on each M9 strap of its rail under
the pad, so the documents leave no share of the 3% to the NPU's package,
bumps or supply network: whatever those drop comes on top.

* Power at TT on the workload run, from the top's sign-off of t15 (run
  hreadyout-1): 307.9 mW, 440 mA at 0.7 V (release 1.1's t12: 307.8 mW).
  Of it 306.4 mW are the partitions' (the front end 99.79 mW and each stage
  51.66 mW, each from its own run, top-reset-1 and again hreadyout-1) and 1.46 mW the top's own
  cells (internal 0.92, switching 0.53, leakage 0.01 mW; its clock network
  1.24 mW). The SRAM macros have typical views only, so their part of the
  partitions' power rests on typical models at every corner.
* Worst static drop at the top, VDD / VSS: 1.74% / 1.72%, at the front
  end's supply pins (the top's sign-off of t15, run hreadyout-1, every
  partition's current included; the same in release 1.1). Adding
  each partition's own worst drop on the same rail (their sign-off in runs
  top-reset-1 and hreadyout-1; drop maps of run g1125-handoff-2,
  runs/g1125-handoff-2/ir_maps.txt) gives a bound on the
  drop at its cells: the front end 1.74 + 1.07 = 2.81% (VDD) and 1.72 +
  0.98 = 2.70% (VSS), a stage at most 1.74 + 0.56 = 2.30% (VDD) and 1.72 +
  0.59 = 2.31% (VSS), against 3%. t8 had 4.28% / 4.87% at the front end, over the limit.

The present grid (Top-level floorplan, Power grid) replaced t8's. On its
floorplan (run pdntest, analysed in run top-grid-1) the top's own drop at
the front end was 1.80% / 1.61% with the partitions' power only.

Physical
--------

* Die 615.600 x 150.144 um (0.092 mm2; 92,428.6 um2 in t15's sign-off),
  from 4.320 + 97.632 + 4 x 120.042 + 6.048 + 3 x 6.102 + 9.126 in x
  (Top-level floorplan, Outline), the same in runs t5, t6 and t8 and in
  tops t14 and t15.
* M1 to M7 carry the block's signals (M2 to M7: ring on M4, return bus on
  M6, config trunk on M5) and its lower grid (M1 and M2 rails, M5 to M7
  straps) over the whole die; M8 and M9 hold the supply mesh alone, 74% of
  each layer. The NPU routes no signal over the
  block on M8 or M9, and the documents offer it no routing over the block
  on M1 to M7 either.
* Pins sit on the die edge and reach 0.3 um into it; the documents set no
  halo outside the die. The positions below are those of t14's abstract
  LEF in the hand-off (runs/g1125-handoff-1/pin_positions.txt); t15's LEF
  has every pin as t14's (runs/g1125-handoff-2/pin_compare.txt).

==========================================  =====  =====  ==========================================
ports                                       side   layer  position (um)
==========================================  =====  =====  ==========================================
``key0_*``, ``key1_*`` (294)                west   M4     y = 67.4 to 95.5, each at the y of the
                                                          front end's pin of the same name, port 0
                                                          south of port 1
``res0_*`` to ``res3_*`` (116)              east   M4     y = 23.5 to 34.6, every other track
``hclk``, ``hresetn``, ``ahb_*`` (93)       south  M5     x = 297.900 (``hclk``) to 307.692
``clk``                                     south  M5     x = 307.788
``rst_n``, ``scan_en``, ``scan_*[1:0]``     south  M5     x = 307.884 (``rst_n``) to 308.364
``scan_in[N]``, N = 2 to 6                  south  M5     below each partition's scan pins: x =
                                                          53.580, 168.492, 294.636, 420.780, 547.116
``scan_out[N]``, N = 2 to 6                 south  M5     0.096 east of ``scan_in[N]``
==========================================  =====  =====  ==========================================

Interfaces at the boundary
--------------------------

**Key ports** (Aoudad-LPM interface, Key ports), on ``clk``: each port takes
``keyN_vld``, ``keyN_key[127:0]``, ``keyN_tag[9:0]``, ``keyN_tsel[3:0]``
and ``keyN_af[1:0]`` into an 8-entry ingress buffer. The sender keeps a
credit count, sends only while ``keyN_rdy`` is high and its count is above
zero, and spends one credit a key; each one-cycle ``keyN_crd`` pulse returns
one. After reset ``keyN_rdy`` rises and 8 credits follow on 8 consecutive
cycles. A key sent while ``keyN_rdy`` is low is dropped. The key inputs have
no register in the top: they run through a port buffer in the west margin
to the front end's key input register, one cycle after the port.

**Result lanes** (Aoudad-LPM interface, Result lanes), on ``clk``: four
lanes, each registered at the east edge. ``resN_vld`` marks a result for one
cycle with ``resN_tag``, ``resN_leaf`` and ``resN_status`` (0x0 miss, 0x1
hit, 0x8 + cause an error). There is no back pressure: the NPU takes up to
four results a cycle. Every accepted key gives exactly one result unless a
core reset intervenes, in any order; an IPv4 key takes 43 cycles from port
to result uncontended, against a bound of 60 (Aoudad-LPM specification,
Latency).

**AHB-Lite** (Aoudad-LPM interface, AHB-Lite slave), on ``hclk``: a 32-bit
slave selected by ``ahb_hsel``, word transfers only, bursts served as single
transfers, wait states while the command queue is full, two-cycle ERROR
responses.

Budgets, the share of the period outside the block, counted from the
block's mean register arrival on the port's clock (Timing constraints, Port
budgets):

====================================================  ========  ===================  ===  =======
ports                                                 clock     ``func``, max        min  shift
====================================================  ========  ===================  ===  =======
``key*_vld``, ``_key``, ``_tag``, ``_tsel``, ``_af``  ``clk``   400 ps in            0    5500 ps
``key*_crd``, ``key*_rdy``                            ``clk``   400 ps out           0    5500 ps
``res*``                                              ``clk``   445 ps out           0    5500 ps
``ahb_*``                                             ``hclk``  1100 ps in and out   0    5500 ps
====================================================  ========  ===================  ===  =======

What the NPU guarantees, with s as under Clocks:

* Inputs: s plus the NPU's clock-to-output and wire to the pin is at most
  the budget (400 ps on the key inputs, 1100 ps on the AHB inputs) and at
  least 0, at every corner.
* Outputs: the NPU's wire from the pin plus its register's setup, less s,
  is at most the budget (400 ps on the credits, 445 ps on the results,
  1100 ps on the AHB outputs); its register's hold plus s, less its
  shortest wire, is at most 0.
* Every input is driven no weaker than ``BUFx2_ASAP7_75t_R`` and every
  output sees at most 4 fF (Timing constraints, Drivers and loads).

Speed grade g125
----------------

The 1.25 GHz grade of release 1.2 (``SPEED_GRADE=g125``; Speed grade g125)
is the same block at a faster core clock: stage g125, front end g125e and
top g125v (the functional round on g125u that holds ``ahb_hreadyout`` high
in reset), with their views in ``build/handoff-g125`` and their notes in
Hand-off notes, speed grade g125. Everything above holds for the grade but
what this section gives. Figures come from the grade's recorded runs (the
sign-off of all three levels in run hreadyout-1, the partitions against
their recorded figures and the top with ``--record``, and the hand-off,
flat timing and drop maps made from those databases in run
g125-handoff-2) unless they name another run; the grade's release run has
not yet passed (Releases, Release 1.2).

**What is the same.** The outline (615.600 x 150.144 um), every pin of
``lpm_top`` (each of its 522 pins has the same layer and rectangle in top
g125u as in top t13, the base of grade g1125's round t14, run
g125-handoff-1, and in g125v as in g125u, run g125-handoff-2), the layers (M1 to M7 for signals, M8 and M9 supply only),
``hclk`` at 2.5 ns, ``shift`` at 10 ns on both clocks, the resets, the
seven scan chains and the partitions' chain lengths and inversions (6,148
and 3,811 flops), the port budgets in ps (400 ps on the key ports, 445 ps
on the results, 1100 ps on the AHB-Lite port, 5500 ps in ``shift``), the
latency in cycles (pass 23, IPv4 43 from port to result) and the
interfaces at the boundary.

**Clocks.** ``clk`` at 800 ps (1.25 GHz) in ``func``, uncertainty 27 / 8 ps
as at 1.125 GHz. Sign-off holds every register on a port path within 5% of
the period of the mean, 40.0 ps for ``clk``; the top's sign-off measured
27.9 ps on ``clk`` and 16.2 ps on ``hclk``. Insertion delay from each clock
port to the top's own registers (least / mean / most, ps), from the final
report of top g125v (runs/g125-handoff-2/handoff/top_clock_arrival.txt;
g125u's, run g125-handoff-1, the same):

=========  =========================  =========================
clock      SS                         FF
=========  =========================  =========================
``clk``    411.3 / 456.8 / 537.1      249.6 / 288.2 / 346.6
``hclk``   163.5 / 179.8 / 210.3      90.0 / 100.9 / 120.1
=========  =========================  =========================

The NPU balances the ``clk`` pin against its own key and result registers
as a sink of the mean insertion delay above, as under Clocks. The grade's
top holds the front end's clock pin behind two buffers of its ECO round
g125u, which delay the front end's registers towards the top's mean (run
top-reset-1); the NPU sees only the mean.

**Scan ports** keep 55% of their clock's period outside: 440 ps on ``clk``
in ``func`` at the grade (489 ps at 1.125 GHz), 1375 ps on ``hclk``, 5500 ps
in ``shift``. The chains of top g125v are 624 flops on ``clk`` (chain 0,
not inverted) and 717 on ``hclk`` (chain 1, inverted); every chain of the
three levels flushes on the grade's routed netlists (run hreadyout-1, its
own checks, runs/hreadyout-1/own_checks_g125.txt).

**Power.** At TT on the workload run, from the top's sign-off of the grade:
334.2 mW, 477 mA at 0.7 V; 332.6 mW are the partitions' (the front end
108.9 mW and each stage 55.92 mW, each from its own run) and 1.59 mW the
top's own cells (internal 1.00, switching 0.57, leakage 0.01 mW; its clock
network 1.36 mW).

**Bumps.** The grade takes bump rows 18.9 um apart instead of 37.8 um
(Top-level floorplan, Bumps; Speed grade g125, Power grid):

============  ==============================================================
array         23 columns x 7 rows, centred on the die
pitch         27.0 um in x, 18.9 um in y
pad           16 um
bump centres  x = 10.800 + 27.0 c (c = 0 to 22); y = 18.372 + 18.9 r
              (r = 0 to 6), from 18.372 to 131.772
rails         checkerboard, VDD at the south-west corner (row + column even);
              81 VDD and 80 VSS bumps, nearest bumps of a rail 33 um apart,
              about 1,150 um2 a bump; each feeds its rail's M9 straps under
              the pad (729 source points on VDD, 480 on VSS)
============  ==============================================================

Release 1.1's bump positions are among the grade's (its rows are the
grade's rows 0, 2, 4 and 6), but the checkerboard gives the same rail only
on rows 0 and 4: on rows 2 and 6 each bump takes the other rail. The NPU's
package for the grade offers its 161 bumps over the block, with the rails
as above.

**Drop.** Worst static drop at the top, VDD / VSS: 1.57% / 1.69% at the front
end's supply pins, every partition's current included. With each
partition's own worst drop on the same rail: the front end 1.57 + 0.52 =
2.10% (VDD) and 1.69 + 0.89 = 2.58% (VSS), a stage at most 1.57 + 0.71 =
2.28% (VDD) and 1.69 + 0.72 = 2.41% (VSS), against 3%. As at 1.125 GHz,
the documents leave no share of the 3% to the NPU's package, bumps or
supply network.

**Hand-off.** ``make handoff SPEED_GRADE=g125`` on the grade's databases:
30 views with their sha256 in ``build/handoff-g125/MANIFEST.json`` (speed
grade g125), its check passing; each mode SDC sets the grade before it
sources the constraints. The Liberty views' mean clock-to-output is
613.5 ps at SS and 360.2 ps at FF for ``lpm_top``, 425.6 and
239.5 ps for ``lpm_fe`` and 451.4 and 250.2 ps for ``lpm_stage``
(runs/g125-handoff-2/handoff/handoff.txt).

What was not checked
--------------------

* The SRAM macros have only a typical Liberty view. Both corners read it
  with a 10% derate, and the partitions' views and the top's figures rest
  on it: every timing figure through a macro is an estimate.
* The drop analysis rests on M8 and M9 resistances that the platform lacks;
  they are set to the extraction rules' values at minimum width. Only static
  drop is analysed, from ideal sources at the bumps; the package is not
  modelled.
* Scan: the documents report no capture test and no fault coverage, and
  sign-off does not trace chains. Sign-off holds ``scan_en`` by case
  analysis in both modes, so its own transitions are not timed. The top's flush replaces the partitions
  with stubs; no flush of the whole netlist with the partitions' chains in
  place was run.
* Clock crossings rest on the synchronisers and their bounds. The unit
  benches delay synchronised bits at random but cannot show a reset that
  falls inside a flop's setup window, and four changes to the handshake
  pass them (Top level, Verification). The block is timed only at the
  ``func`` and ``shift`` periods.
* Flat timing takes the mean clock arrival over every register of the flat
  netlist, earlier than the top's own mean at FF, against which the top's
  constraints and sign-off time its ports. The top's port path from
  ``scan_in[0]`` into its first scan register, ``trunk_cmd[67]``, holds by
  +9.6 ps at FF there through the delay cell of t14's round, which t15
  keeps (run g1125-handoff-2's diagnostic,
  runs/g1125-handoff-2/flat_scan_in.txt; release 1.1's t12: +10.0 ps),
  and every hop between the levels closes (run g1125-handoff-2; Design
  review, Implementation review C12 and E3).
* The hand-off (``make handoff`` with the grade's variants, stage r4,
  front end r5 and top t15, in run g1125-handoff-2: 30 views in
  ``build/handoff``, each with its sha256 in MANIFEST.json, its check
  passing) holds each level's GDS, netlist, SPEF at SS and FF, Liberty
  views at SS and FF, SDC of each mode and an abstract LEF, ``lpm_top``'s
  included. The Liberty views are timing models: their mean
  clock-to-output is 612.3 ps at SS and 363.1 ps at FF for ``lpm_top``
  (release 1.1's t12: 614.1 and 356.6), 438.5 and 245.1 ps for ``lpm_fe``
  and 430.2 and 239.4 ps for ``lpm_stage``
  (runs/g1125-handoff-2/handoff/handoff.txt; t14's were the same); no view was
  compared with the layout's own timing by a check of sign-off (its
  ``rebuilt`` check lists none). The same holds for the grade's views
  (``build/handoff-g125``).
* The top's hold margin at 1.125 GHz is small: +1.1 ps at FF in its
  sign-off (``u_stage3``'s ``ring_out[8]`` into result lane 0's
  ``res_leaf[8]``, run hreadyout-1, as t14's in run top-reset-2) and
  +3.2 ps on the same path in flat timing, its worst hold (run
  g1125-handoff-2).
* The grade's margins are small at a few places: the stage's setup +2.5 ps
  and hold +3.2 ps, the top's hold +0.5 ps at FF (``u_queue.read_phase[1]``
  into ``u_queue.read_gray[0]``, the worst hold of flat timing too), the
  key inputs' hold in flat timing +2.8 ps at FF, and the front end's worst
  slew 317.3 ps against 320 ps (the sign-off of run top-reset-1, the flat
  timing of run g125-handoff-2; the top g125v's sign-off in run
  hreadyout-1 gives the same top figures).
* Slew at the far end of a net that crosses a boundary is judged only by
  the project's flat timing, not by sign-off, which judges each level's
  own pins while a partition assumes its SDC's driving cell at its inputs
  (Design review, G6). The flat worst is 306.2 ps at 1.125 GHz (run
  g1125-handoff-2, the pin of release 1.1's worst) and 317.2 ps at the
  grade (run g125-handoff-2), both inside the front end; t15's own worst
  at sign-off is 300.5 ps (``place667/A``, run hreadyout-1, as t14's).
