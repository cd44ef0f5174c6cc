Top-level floorplan
===================

``lpm_top`` is one row of five hardened partitions above a south strip. The
front end sits at the west end and stages 0 to 3 follow eastward, all R0 and
all on one y, so that ring and return pins face each other straight across
every channel. The top's own cells live in the south strip and in the two end
margins. The scripts are ``flow/lpm_top/outline.tcl`` (die and positions),
``floorplan.tcl`` (partitions, rows, pins), ``pdn.tcl`` and ``pdn_post.tcl``
(grid and supply sources) and ``clock.tcl`` (the clock step).

Outline
-------

The die is derived from the partitions' LEF outlines, so it follows them when
their widths change. The figures below are those of run t5, on views of the
partitions' r1 clock tree step. Partition x positions are snapped to 0.432 um, a common
multiple of the site width (0.054 um) and the M5 pitch (0.048 um), so the
partitions' south pins land on the top's M5 tracks. Their y is snapped to
0.192 um, a common multiple of the M4 (0.048 um) and M6 (0.064 um) pitches,
so the ring and return pins land on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 615.600 x 150.144 (aspect 4.1, 0.092 mm2)
   * - core (rows)
     - 0.54, 0.54 to 615.06, 149.04
   * - south strip (partitions' lower edge)
     - 14.016
   * - west margin (die edge to the front end)
     - 4.320
   * - channels, FE to S0 and between stages
     - 6.048, 6.102, 6.102, 6.102
   * - east margin (stage 3 to die edge)
     - 9.126
   * - north margin
     - 1.128

The width is 4.32 + 97.632 + 4 x 120.042 + 6.048 + 3 x 6.102 + 9.126 =
615.600. The channels are the smallest widths that put the next partition on
the 0.432 um grid at least 6 um away, against the specification's limit of
12 um. The east margin is at least 9 um and grows until its rows hold one M5
and one M7 strap pair (see Power grid). It was 6 um up to run t4, whose
global route overflowed in the U-turn (see Rows, channels and margins).

.. list-table:: Partitions
   :header-rows: 1

   * - instance
     - master
     - lower left (um)
     - size (um)
   * - ``u_fe``
     - ``lpm_fe``
     - 4.320, 14.016
     - 97.632 x 135.0
   * - ``u_stage0``
     - ``lpm_stage``
     - 108.000, 14.016
     - 120.042 x 135.0
   * - ``u_stage1``
     - ``lpm_stage``
     - 234.144, 14.016
     - 120.042 x 135.0
   * - ``u_stage2``
     - ``lpm_stage``
     - 360.288, 14.016
     - 120.042 x 135.0
   * - ``u_stage3``
     - ``lpm_stage``
     - 486.432, 14.016
     - 120.042 x 135.0

``scripts/channels.tcl`` reads a placed database, finds the partitions as
instances of CLASS BLOCK masters and checks every channel against 12 um,
along with overlap and y alignment. It exits 1 on any fault or on a missing
or unreadable database. On run t5's placement it reports the four widths
above; on a copy of an earlier placed top with stage 3 moved 7 um east and
stage 1 moved 2 um north it reported one channel of 13.264 um and two pairs
not aligned in y, and exited 1.

Rows, channels and margins
--------------------------

Rows exist only in the south strip and the two margins. ``floorplan.tcl``
replaces every row that reaches the partition band by its two margin pieces,
and the tap step then keeps 1.08 um between rows and partitions. The
channels carry only the ring (M4) and return-bus (M6) wires, each a straight
run of about 6 um between registers at the partitions' edges, so they need no
cells, no rails and no taps. Hold on these hops is a matter of clock skew
between neighbouring partitions (see Clock).

* West margin: the port buffers of the two key ports, one per bit, between
  the top's pins and the front end's key pins at the same y. They are added
  in the clock step, after the tree, as in the partitions.
* East margin: the four result registers (116 flops and their decode), the
  output buffers of the result lanes, and the U-turn from stage 3's
  ``ring_out`` (M4) to its ``ret_in`` (M6). The ring pins are centred on the
  stage's edge, 49.26 to 113.68 um in the top's y, and the return pins take
  the two ends of the edge (partition floorplan note, Pins), 16.21 to 68.43
  and 94.80 to 146.13 um. In run t5 every one of the 672 U-turns therefore
  jogs 13.0 to 33.1 um in y (22.9 um on average), and up to 212 of the jogs
  run side by side (at y = 48.9 um). With a 6 um margin, run t4's global
  route overflowed there: 2,482 on M5 and 542 on M7, 3,103 in all. With 9 um,
  run t5's global route had no overflow on any layer (146,198 um of wire; M4
  19.9%, M6 17.0%, M5 4.6% used).
* South strip: the AHB-Lite slave, the command queue, the config trunk and
  the five config stations, the fence accounting, the reset synchronisers
  and the clock spine.

In run t5's placement, 3,231 cells (taps and end caps aside) sit in the
south strip, none in the west margin and 303 in the east margin; the port
buffers come later, in the clock step. In the first placed top, which
buffered the ports at placement, the counts were 2,753, 294 and 417. The
south strip is lightly used (about 6% of its row area in the first placed
top); it is kept at 14 um for the config bus, which runs up to 162
horizontal wires past the middle, and for the clock spine.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
     - placement
   * - ``key0_*``, ``key1_*`` (294)
     - west
     - M4
     - each at the y of the front end's pin of the same name, 67.4 to 95.5
   * - ``res0_*`` to ``res3_*`` (116)
     - east
     - M4
     - every other track, centred 15 um above the partitions' lower edge
       (23.5 to 34.6), beside the lowest return pins of the U-turn
   * - ``clk``
     - south
     - M5
     - x = 307.788, the middle of the die (floorplan logs of runs t5 to t8)
   * - ``hclk``, ``hresetn``, ``ahb_*`` (93)
     - south
     - M5
     - west of ``clk``, 297.9 to 307.7
   * - ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - south
     - M5
     - east of ``clk``, 307.9 to 308.4
   * - ``scan_in[6:2]``, ``scan_out[6:2]``
     - south
     - M5
     - below the scan pins of the front end and stages 0 to 3

South pins use every other M5 track and keep clear of the top's M5 straps.
Positions are those of run t5.
A partition's chain pins sit under the partition, so no scan wire crosses
more than the south strip.

The partitions' ring pins are on M4, centred on their west and east edges,
with ``ring_out[i]`` at the y of ``ring_in[i]``. Their return pins are on M6
at the two ends of the same edges, the lower half from the bottom up and the
upper half from the top down, skipping the M6 straps, with ``ret_out[i]`` at
the y of ``ret_in[i]`` (partition floorplan note, Pins).
Their config, reset, ``stage_id``, scan and clock pins are on M5 on their
south edges, with the clock pin in the middle.

Power grid
----------

The grid is sized from a current budget. The requirements allow 3% of static
drop per rail at the top, with the partitions' own drops included, since the
drops of the two levels add. Sign-off's power of the first full pass, at
0.7 V, gives each level's current:

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - macros (mW)
     - current (mA)
     - area (um2)
     - density (W/mm2)
   * - front end (fe-route-2)
     - 99.9
     - 14.4 (12 x 1.2)
     - 143
     - 13,180
     - 7.6
   * - stage (stage-route-1), each
     - 52.0
     - 16.0 (8 x 2.0)
     - 74
     - 16,206
     - 3.2
   * - top, all levels (top-route-1)
     - 309.2
     -
     - 442
     - 92,429
     - 3.3

The front end draws twice the stage's current on less area, so the shares
differ:

.. list-table::
   :header-rows: 1

   * - level
     - partition's own drop
     - top grid's drop at the partition
   * - stage
     - 1.5%
     - 1.5%
   * - front end
     - 1.2%
     - 1.8%

In the first full pass the front end dropped 1.70% on its own, worst at its
FIFO macros, whose M4 bars met one or two of the core's M5 pairs. The top
grid added 3.2% at the front end (4.87% in all on VSS, top-route-1). The
experiments of run top-grid-1 took the top's part apart on the routed t8
database with sign-off's own drop model: the resistance lies in the M8 and
M9 mesh between the bumps and the partitions, and in the partitions' M6
straps between the top's M7 vias.

Partitions use M1 to M6 and bring their supply out as M6 straps (VSS then VDD,
0.288 um wide, 0.096 um apart, every 5.4 um). Inside a partition M5 pairs
cross the rows every 5.4 um, and every macro has its own M5 pairs every 1.8
um, which drop onto its M4 bars and rise to the M6 straps. The top's grid
is:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width / spacing / pitch (um)
     - role
   * - M1, M2
     - rows
     - 0.018 rails
     - top cells
   * - M5
     - vertical
     - 0.12 / 0.072 / 5.4
     - south strip and margins
   * - M6
     - horizontal
     - 0.288 / 0.096 / 5.4
     - south strip and margins, in line with the partitions' M6 straps;
       none in the channels
   * - M7
     - vertical
     - 0.544 / 0.096 / 5.4, over the partitions 2.7
     - crosses every partition's M6 straps, so that no point of an M6
       strap lies more than 1.35 um from a via
   * - M8
     - horizontal
     - 2.0 / 0.7 / 5.4
     - supply only, 37% of the layer for each rail
   * - M9
     - vertical
     - 2.0 / 0.7 / 5.4
     - supply only, bump pins

Notes:

* 2 um is the greatest width that pdngen allows on M8 and M9, so the mesh
  grows by pitch, not by width.
* The top's M6 straps are placed in line with the partitions' M6 straps.
  ``pdn.tcl`` reads the phase from both masters' supply pins and stops if the
  front end and the stage differ. After the grid is built, ``pdn_post.tcl``
  takes every M6 strap out of the channels, and out of the margins every M6
  strap that comes within the M6 spacing (0.032 um) of a partition's M6
  signal pin, with their vias (168 straps and 336 vias at the floorplan of
  run pdntest). M5 and M7 straps cross the channels at right angles to the
  ring and return wires.
* The M7 pairs over the partitions belong to an instance grid of each
  partition, which replaces the core grid's M7 inside the partition's
  outline and its 0.5 um halo.
* M5 and M7 pairs share one lower edge, chosen so that one pair of each lies
  in the west margin's rows; the outline widens the die until the east
  margin's rows hold one too.
* The vias from M6 up are spread to the deck's cut spacing: 0.078 um cut
  pitch for V6 and V7 and 0.114 um for V8.
* The platform gives M8 and M9 no resistance, so any drop analysis in the
  flow sets them first (8.4e-3 and 8.9e-3 per um at minimum width, the
  extraction rules' values).

Bumps
~~~~~

The mesh is fed from a bump array 27.0 um by 37.8 um apart, centred on the
die, with 16 um pads; the array has as many columns as the die's width
holds: 23 columns by 4 rows, first bump at 10.800, 18.372. VDD and VSS
alternate in a checkerboard with VDD at the south-west corner, so each rail
has 46 bumps, its nearest bumps are 46 um apart, and each bump feeds about
2,000 um2. M9 is thin (about 0.4 ohm a square), so a bump is modelled as
three points 6 um apart on each M9 strap of its rail under the pad (414
points for VDD and 276 for VSS at the floorplan of run pdntest).
``pdn_post.tcl`` finds those straps in the built grid and writes the points
as ``power_sources.toml`` in the flow's results; they are the
``power.sources`` of the top's sign-off configuration. A bump array twice as
dense in y took 0.3% off the front end's drop in run top-grid-1, less than
the grid changes, and was not adopted for release 1.1. Speed grade g125
takes it: rows 18.9 um apart, 23 x 7 bumps from 10.800, 18.372, since the
grade draws more current (Speed grade g125). A row whose pads would leave
the M9 straps is dropped and the array centred again.

Drop at the top
~~~~~~~~~~~~~~~

Sign-off's model draws each partition's current at the partition's supply
pins, so the top's figure is the drop from the bumps to those pins. The
figures of run top-grid-1 (worst at each partition, VDD / VSS):

.. list-table::
   :header-rows: 1

   * - grid
     - front end
     - stages
   * - t8 as routed (M7 5.4, M8 and M9 1.6 um at 10.8)
     - 4.28% / 4.87%
     - 1.88-2.20% / 2.05-2.32%
   * - pdntest floorplan (this grid), partitions' power only
     - 1.80% / 1.61%
     - 0.84-0.98% / 0.69-0.78%

With the partitions' own drops added, the stage stays inside 3% with its
1.5% share; the front end does if its own drop stays at 1.2% or less, which
the macro straps are meant to give. The final figures come from sign-off of
the final databases (README, sign-off table).

Clock
-----

The clock root is the ``clk`` pin in the middle of the south edge. Sign-off
counts port budgets from the mean clock arrival at the top's own registers
(the partitions are macros there, so their registers do not count) and holds
every register on a port path within 5% of the period of that mean, 44.4 ps
for ``clk`` in ``func``. The key and credit ports run straight into the
front end, so the top has no key or credit registers; its port registers are
the result registers in the east margin, the AHB slave's and command queue's
registers on ``ahb_*`` paths, and the first and last flops of its two scan
chains. The partitions' registers must arrive with the top's for hold on the
hops between them and on the boundary paths.

``clock.tcl`` is both PRE_CTS_TCL and POST_CTS_TCL, with the stock tree
builder (``BUFx12f_ASAP7_75t_L``) in between:

1. Before the builder, clock wires are estimated on M5 and the partitions'
   clock pins leave the clock net, so that the builder balances only the
   top's registers and clock gates.
2. After it, the shared far-sink pass (``flow/lib/clock.tcl``) puts
   registers more than 15 um from their tree buffer behind buffers of their
   own. It runs once a session, so it leaves the spine alone later.
3. A spine starts at a buffer beside the clock pin. One branch per partition
   runs along the middle of the south strip (y = 7 um) with a repeater every
   60 um and ends under the partition's clock pin. Each partition's
   registers arrive at P + L, its pin arrival plus its internal insertion
   delay, the mean of the min and max clock tree paths in its Liberty view.
   Delay buffers (``BUFx4f_ASAP7_75t_L``, about 18 ps at SS) at the start of
   the faster branches bring every partition within 10 ps of the latest at
   SS.
4. The shorter of the spine and the register tree gets delay buffers at its
   root, one at a time, until the two are within 10 ps at SS.
5. Port registers more than 20 ps from their clock's mean at SS get a buffer
   of their own, one for those that share a clock net, beside them. Its
   input goes on a net of the same tree, below the same clock gate and off
   the spine. The six nets that look best by arrival and distance are tried
   in turn, and the one that leaves that clock's port registers nearest the
   mean is kept; where the moved registers are still early, delay buffers go
   before the new buffer.
6. The shared step then reads the SDC again with the trees built, buffers
   the ports and repairs setup and hold at SS and FF together, with the
   clock nets estimated as clock wires; the spine's and the port registers'
   buffers drive nets marked as clock nets.

The step's log (``4_1_cts.log``, lines starting ``clock:``) gives at each
corner, after the spine and again at the end: the top's registers on
``clk`` (mean, least, most), each partition's P + L against that mean, and
each group of port registers on each clock (count, and their mean, least and
most against that clock's mean).

.. list-table:: Port registers against their clock's mean at the end of the
   clock step (ps, SS / FF)
   :header-rows: 1

   * - group
     - run t5 (no port step)
     - run t6
   * - result (116, ``clk``)
     - -2.9 to +64.2 / -3.1 to +40.6
     - -19.2 to +19.9 / -3.2 to +17.4
   * - AHB (551, ``hclk``)
     - -13.0 to +30.5 / -8.1 to +18.2
     - -13.4 to +16.5 / -8.3 to +11.9
   * - scan (2 on ``clk``, 2 on ``hclk``)
     - not reported
     - -19.8 to -8.7 and -13.3 to -9.8 / -20.5 to -9.0 and -8.3 to -1.6
   * - partitions' registers (``clk``, P + L)
     - -14.1 to +11.7 / -15.3 to -8.7
     - -13.5 to +14.8 / -11.2 to +0.1

Run t5 used the clock step before step 5 existed and while the clock nets
were estimated as signal wires during repair; its late result registers were the four ``res*_vld`` flops, which the far-sink
pass had put behind buffers on a late net, and its late AHB registers were
command queue entries. Run t6 is t5's placement with the present clock step,
on the partitions' views of that time (the stage's from its routed r1
layout, L = 230.2 ps at SS against 296.4 ps in t5; the front end's from its
r1 clock tree step). In t6 the port step added eight buffers: two for the four
``res*_vld`` flops (one onto an earlier net of the ungated tree, the other,
for three of them, onto another with one delay buffer), five for command
queue entries, on the first net below their clock gates, and one for a
scan-end flop (``fence_done_last[1]``). Setup and hold were met at both
corners after repair in t6 (worst setup slack 0.0 ps at SS, hold +34.4 ps
at SS and +14.9 ps at FF).

These are placement parasitics. After t6's global route (no overflow on any
layer; setup +23.2 ps and hold +34.1 ps at SS, hold +13.7 ps at FF), a
measure on global-route parasitics, made outside the flow, found the mean of
the top's ``clk`` registers risen from 512.6 to 536.4 ps at SS, while the
three ``res*_vld`` flops hung on an upper net did not follow: the result
registers were -46.2 to +4.2 ps at SS (the three at -46.2, outside the
window) and -23.5 to -0.2 ps at FF, the AHB registers -14.9 to +18.0 and
-9.7 to +11.2 ps, and the scan-end flop on ``clk`` -31.7 ps at SS. t5's
global-route database, by the same measure with the same partition views,
had the four ``res*_vld`` flops at +50.5 to +59.0 ps at SS and up to +38.3
ps at FF. The port step balances at placement parasitics only, and the
result lanes' valid flops are still open at global route. Sign-off's clocks check has not
been run on either run.

Placement
---------

Synthesis with the partitions as black boxes gave 2,792 cells for the top's
own logic (1,020 flops and 15 clock gates, 457 um2) in the first placed top,
far below the 13,000 that were planned; there the five config stations were
merged into one (five copies of the same register). Synthesis now keeps
them apart (SYNTH_KEEP_REGISTERS), and in run t5 gives 3,410 cells for the
top's own logic, 1,340 of them flops (625 on ``clk``, 715 on ``hclk``) and
15 clock gates. In the first placed top, placement added the port and
repair buffers (3,464 cells in all) and 2,674 taps and end caps; the figures
below are from that top too.

The partitions' views were written from their placed databases. Their pins
match: all 1,344 ring and return pins on the front end's east edge lie at the
y of the stage's west pins, and each stage's east pins at the y of its west
pins. A global route of the placed top on M2 to M7 (stock layer adjustment of
0.25) had no overflow on any layer, channels and U-turn included, with 119 mm
of wire on 9,879 nets; M4 and M6, which carry the ring and the return bus,
were the busiest at 19.1% and 16.5%.

Timing at SS after placement (placement parasitics, ideal clocks), on the
top's own paths: core clock +196.7 ps, fabric clock +1,063.7 ps, clock
crossings +587.9 ps against their 888.9 ps bound, +241.4 ps on the result
lanes and +918.9 ps on the AHB outputs. Paths into and out of the partitions
are not yet meaningful: views written before a partition's clock tree see an
unbuffered clock net (1,043 fF on the front end's clock pin, clock tree paths
of 2.9 to 4.4 ns), so the top's boundary paths read up to -2.8 ns. Views from
the partitions' clock tree step are needed first. These figures are estimates.

.. image:: images/lpm_top_place.png
   :alt: Placed top: the front end and four stages in one row, the top's cells
         in the south strip and the margins
