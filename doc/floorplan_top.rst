Top-level floorplan
===================

``lpm_top`` is one row of five hardened partitions above a south strip. The
front end sits at the west end and stages 0 to 3 follow eastward, all R0 and
all on one y, so that ring and return pins face each other straight across
every channel. The top's own cells live in the south strip and in the two end
margins. The scripts are ``flow/lpm_top/outline.tcl`` (die and positions),
``floorplan.tcl`` (partitions, rows, pins), ``pdn.tcl`` and ``pdn_post.tcl``
(grid and supply sources) and ``clock.tcl`` (tree plan).

Outline
-------

The die is derived from the partitions' LEF outlines, so it follows them when
their widths change. Partition x positions are snapped to 0.432 um, a common
multiple of the site width (0.054 um) and the M5 pitch (0.048 um), so the
partitions' south pins land on the top's M5 tracks. Their y is snapped to
0.192 um, a common multiple of the M4 (0.048 um) and M6 (0.064 um) pitches,
so the ring and return pins land on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 609.984 x 150.144 (aspect 4.1, 0.092 mm2)
   * - core (rows)
     - 0.54, 0.54 to 609.444, 149.04
   * - south strip (partitions' lower edge)
     - 14.016
   * - west margin (die edge to the front end)
     - 4.320
   * - channels, FE to S0 and between stages
     - 6.156, 6.264, 6.264, 6.264
   * - east margin (stage 3 to die edge)
     - 6.264
   * - north margin
     - 1.128

The width is 4.32 + 94.932 + 4 x 119.88 + 6.156 + 3 x 6.264 + 6.264 = 609.984.
The channels are the smallest widths on the 0.432 um grid that are at least
6 um, against the specification's limit of 12 um. The east margin is at
least 6 um and grows until its rows hold one M5 and one M7 strap pair (see
Power grid).

.. list-table:: Partitions
   :header-rows: 1

   * - instance
     - master
     - lower left (um)
     - size (um)
   * - ``u_fe``
     - ``lpm_fe``
     - 4.320, 14.016
     - 94.932 x 135.0
   * - ``u_stage0``
     - ``lpm_stage``
     - 105.408, 14.016
     - 119.88 x 135.0
   * - ``u_stage1``
     - ``lpm_stage``
     - 231.552, 14.016
     - 119.88 x 135.0
   * - ``u_stage2``
     - ``lpm_stage``
     - 357.696, 14.016
     - 119.88 x 135.0
   * - ``u_stage3``
     - ``lpm_stage``
     - 483.840, 14.016
     - 119.88 x 135.0

``scripts/channels.tcl`` reads a placed database, finds the partitions as
instances of CLASS BLOCK masters and checks every channel against 12 um,
along with overlap and y alignment. It exits 1 on any fault or on a missing
or unreadable database. On the placed top it reports the four widths above;
on a copy with stage 3 moved 7 um east and stage 1 moved 2 um north it
reported one channel of 13.264 um and two pairs not aligned in y, and exited
1.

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
  the top's pins and the front end's key pins at the same y.
* East margin: the four result registers (116 flops and their decode), the
  output buffers of the result lanes, and the U-turn from stage 3's
  ``ring_out`` (M4) to its ``ret_in`` (M6). The ring pins span 35.2 to
  99.7 um of the stage's edge and the return pins, which skip the M6 straps,
  16.1 to 119.6 um, so the longest U-turn runs 19.9 um in y and up to 128 of
  them overlap. On M5 alone they would need 6.1 um of tracks, so the U-turn
  shares the margin's M5 and M7 tracks (about 124 and 80 free).
* South strip: the AHB-Lite slave, the command queue, the config trunk and
  the five config stations, the fence accounting, the reset synchronisers
  and the clock spine.

In the placed top, 2,753 cells sit in the south strip, 294 in the west margin
and 417 in the east margin. The south strip is lightly used (about 6% of its
row area); it is kept at 14 um for the config bus, which runs up to 162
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
     - each at the y of the front end's pin of the same name, 67.6 to 81.6
   * - ``res0_*`` to ``res3_*`` (116)
     - east
     - M4
     - every other track, centred 15 um above the partitions' lower edge
       (23.5 to 34.6), below the U-turn
   * - ``clk``
     - south
     - M5
     - x = 305.004, the middle of the die
   * - ``hclk``, ``hresetn``, ``ahb_*`` (93)
     - south
     - M5
     - west of ``clk``, 295.1 to 304.9
   * - ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - south
     - M5
     - east of ``clk``, 305.1 to 305.6
   * - ``scan_in[6:2]``, ``scan_out[6:2]``
     - south
     - M5
     - below the scan pins of the front end and stages 0 to 3

South pins use every other M5 track and keep clear of the top's M5 straps.
A partition's chain pins sit under the partition, so no scan wire crosses
more than the south strip.

The partitions' ring pins are on M4 and their return pins on M6, centred on
their west and east edges, with ``ring_out[i]`` at the y of ``ring_in[i]``.
Their config, reset, ``stage_id``, scan and clock pins are on M5 on their
south edges, with the clock pin in the middle.

Power grid
----------

Partitions use M1 to M6 and bring their supply out as M6 straps (VSS then VDD,
0.288 um wide, 0.096 um apart, every 5.4 um). The top's grid is:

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
     - 0.544 / 0.096 / 5.4
     - crosses every partition's M6 straps
   * - M8
     - horizontal
     - 1.6 / 3.8 / 10.8
     - supply only
   * - M9
     - vertical
     - 1.6 / 3.8 / 10.8
     - supply only, bump pins

Notes:

* The top's M6 straps are placed in line with the partitions' M6 straps.
  ``pdn.tcl`` reads the phase from both masters' supply pins and stops if the
  front end and the stage differ. After the grid is built, ``pdn_post.tcl``
  takes every M6 strap out of the channels, and out of the margins every M6
  strap that comes within the M6 spacing (0.032 um) of a partition's M6
  signal pin, with their vias: 218 straps and 436 vias. The return wires
  leave those pins straight on M6, and nine return pins on each partition
  edge lie closer than the spacing to the partition's own VSS straps
  (``ret_in[160]`` overlaps one by 0.023 um). M5 and M7 straps cross the
  channels at right angles to the ring and return wires.
* M5 and M7 pairs share one lower edge, chosen so that one pair of each lies
  in the west margin's rows; the outline widens the die until the east
  margin's rows hold one too.
* The vias from M6 up are spread to the deck's cut spacing: 0.078 um cut
  pitch for V6 and V7 and 0.114 um for V8.
* The platform gives M8 and M9 no resistance, so any drop analysis in the
  flow sets them first (8.4e-3 and 8.9e-3 per um at minimum width, the
  extraction rules' values).
* ``check_power_grid`` finds every shape of VDD and VSS connected at the
  floorplan.

Bumps
~~~~~

The mesh is fed from a bump array of 22 columns by 4 rows, 27.0 um by
37.8 um apart, centred on the die (first bump at 21.492, 18.372), with 16 um
pads. VDD and VSS alternate in a checkerboard with VDD at the south-west
corner, so each rail has 44 bumps, its nearest bumps are 46 um apart, and
each bump feeds about 2,000 um2. M9 is thin (about 0.4 ohm a square), so a
bump is modelled as three points 6 um apart on each M9 strap of its rail under
the pad, 132 points a rail. ``pdn_post.tcl`` finds those straps in the built grid
and writes the points as ``power_sources.toml`` in the flow's results; they
are the ``power.sources`` of the top's sign-off configuration.

Static drop estimate on the placed top, at 0.63 V, with 31 mW in each stage
(eight 2.0 mW banks and an assumed 15 mW of logic), 29.4 mW in the front end
(twelve 1.2 mW FIFO macros and an assumed 15 mW of logic) and the top's cells
at the tool's default activity, 154 mW in all: 1.47% on VDD and 1.69% on VSS.
The worst nodes are the partitions' supply terminals, where the analysis
draws a whole partition's current at one point; the top's own cells see at
most 0.64% (VDD) and 0.53% (VSS). Fed along every M9 strap instead of at the
bumps, the same model gives 0.88%, so the bump array accounts for about 0.7%.
These are estimates from views of the partitions; the top's share of the 3%
limit is planned at 1.5%.

Clock
-----

The clock root is the ``clk`` pin in the middle of the south edge. Port
budgets count from the mean arrival at the registers, and the key and credit
registers are inside the front end while the result registers are in the
top, so both must arrive at the same time. ``clock.tcl`` builds the tree in
two parts:

1. Before the stock tree builder runs, the partitions' clock pins leave the
   clock net, so that the builder balances only the top's registers and clock
   gates.
2. Afterwards a spine starts at a buffer beside the clock pin. One branch per
   partition runs along the middle of the south strip (y = 7 um) with a
   repeater every 60 um and ends under the partition's clock pin. Each
   partition's registers arrive at P + L, its pin arrival plus its internal
   insertion delay, which is the mean of the min and max clock tree paths in
   its Liberty view. Delay buffers at the start of the faster branches bring
   every partition within 10 ps of the latest.
3. Then the shorter of the spine and the register tree gets delay buffers at
   its root, one at a time, until the top's registers arrive within one buffer
   delay of the partitions' mean.

The numbers it needs, at SS and again at FF: L for the front end and the
stage, from views written after their clock tree (4_cts or later); P for each
branch; the mean and spread of the top's register arrivals; and the delay of
one delay buffer (about 18 ps for ``BUFx4f_ASAP7_75t_L`` at SS). The window
for port registers is 5% of the period, 44 ps, around the mean.

The procedure was run once on the placed top with the first views, and with
latencies of 210 ps (stage) and 180 ps (front end) put into them by hand: the
branches brought the five partitions within 7.6 ps of each other, and twelve
delay buffers brought the top's registers to 7 ps of their mean. The stock
tree spread the top's own registers over 121 ps, which is more than the port
window; the tree settings for the top's registers are open. ``clock.tcl`` is
not yet hooked into the flow's clock tree step.

Placement
---------

Synthesis with the partitions as black boxes gives 2,792 cells for the top's
own logic (1,020 flops and 15 clock gates, 457 um2), far below the 13,000
that were planned. Placement adds the port buffers and repair buffers, 3,464
cells and 2,674 taps and end caps. The five config stations were merged into
one by synthesis (five copies of the same register), so one station drives
all five partitions; the RTL must keep the copies apart before the station
count and their placement mean anything.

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
