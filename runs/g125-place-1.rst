g125-place-1: the 1.25 GHz grade through placement
=================================================

Every level of speed grade g125 (``SPEED_GRADE=g125``, variants g125) was
synthesised and placed at 800 ps with the flow of commits 2c67cfe to
f456a5d: scan flops, clock gates, 5% OCV and the grade's uncertainty, the
grade's grid (front end M5 pairs at 2.7 um, the top's bump rows at 18.9 um)
and its SDC. The partitions were placed first; the top was placed on the
routed partitions' views (below). Figures from ``scripts/placed_timing.tcl``
(slow corner, ideal clocks, placement parasitics), ``utilization.tcl`` and
``vt_share.tcl`` on each ``3_place.odb``; ``make measure-top`` for the top.

Synthesis gave the same cell counts as release 1.1 (stage 13,351, front
end 20,205): the ABC script maps for area flow and reads the clock period
(now 800.0, ``-D 800.0`` in the log) only for its delay targets, which moved
no cell.

Path classes
------------

Worst setup slack (ps) and failing endpoints of each class of path:

.. list-table::
   :header-rows: 1

   * - class
     - stage
     - front end
     - top
   * - register to register
     - -4.2 (2)
     - +31.1
     - +141.1
   * - input to register
     - +128.9
     - +200.0
     - +119.7
   * - register to output
     - +33.5
     - +122.9
     - -100.3 (1, ``scan_out[0]``)
   * - clock-gate enable
     - +74.1
     - +95.5
     - +330.9
   * - macro inputs
     - -4.2 (2)
     - +117.2
     - (partitions)
   * - macro outputs
     - +6.3
     - +78.2
     - (partitions)
   * - ``scan_en``
     - +278.0
     - +270.6
     - flow only, see below
   * - utilisation
     - 53.4%
     - 52.3%
     - 86.3% of the strips
   * - SLVT share of logic cells
     - 9.1%
     - 3.4%
     - 7.4%
   * - global-route overflow
     - 0
     - 0
     - 0

The stage's worst path runs from ``cfg_wdata_q[18]`` through the parity
and write-data logic and three buffers into ``u_bank0.u_ram/wd_in[59]``
(727.2 ps against 723.0); the clock step's repair took it to +10.8 ps.
Every class of the partitions lies within 5% of the period (40 ps) at
placement. The top's do too but for ``scan_out[0]`` (-100.3 ps) and the
``scan_en`` paths, which miss that bound: ``scan_out[0]`` is the long wire
that the top's clock step repeats, and the ``scan_en`` paths exist only in
the flow's view (below).

Causes found and fixed
----------------------

* ``scan_en``. The first placement of each partition missed by 84.0 ps
  (stage) and 43.4 ps (front end), all of it on ``scan_en``: the flow
  leaves the enable free (``SCAN_EN_FREE``) so that hold repair sees the
  shift paths, and so timed its buffer tree against the func period with
  440 ps outside. Sign-off holds ``scan_en`` by case analysis in func and
  times it at 10 ns in shift. At g125 the flow now counts ``scan_en`` from
  the mean arrival (``set_input_delay -max 0`` under ``SCAN_EN_FREE``);
  g1125 keeps the budget that release 1.1 was built with. At the top the
  same path class still shows in the flow's view (the partitions' views
  ask for ``scan_en`` early, and the set_max_delay bound of the
  synchronisers meets it); neither exists in sign-off's modes.
* The top's first trial used views written from the partitions' placed
  databases, whose clock nets have no tree: every path through a partition
  read 1 to 3 ns late (worst -3,687 ps) and placement's repair raised the
  SLVT share to 26.2%. The top is placed on the routed partitions' views
  instead, as the flow's ``build-top`` does.
* The first g125 floorplan of the top stopped in ``pdn_post.tcl``: at rows
  18.9 um apart the die holds eight rows, and the pads of the last row
  reach 149.222 um while the M9 straps end at 149.049. A row whose pads
  leave the straps now goes and the array is centred again: 23 x 7 bumps
  from 10.800, 18.372 (81 VDD, 80 VSS). At g1125 the loop removes no row.
* ``scan_out[0]`` at the top (-100.3 ps) is the wire that the top's clock
  step repeats every 80 um, as in release 1.1.

Static drop before routing (estimate)
-------------------------------------

``scripts/ir_place.tcl`` solves each rail with the flow's own solver on the
placed database: the top from its bump points, with each partition drawing
a given power at its pins, the front end from its own M6 pins with the
timer's power and 1.2 mW a FIFO macro. Release 1.1's placed databases
(top t11 on 1.1's bump points with sign-off's partition powers of release
1.1, 99.79 and 51.66 mW; front end r4) were run the same way, and each
g125 figure is scaled by the ratio of sign-off's release-1.1 figure to the
estimate on 1.1's placement (1.74/1.65 for the top on VDD, 1.72/1.63 on
VSS). The grade's partition powers are release 1.1's with the non-macro
part scaled by 888.9/800: front end 109.3 mW, stage 55.6 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - top, 1.1 placed / g125 placed
     - front end own, r4 / g125 placed
     - summed, scaled to sign-off
   * - VDD
     - 1.65% / 1.52%
     - 0.48% / 0.52%
     - 1.60% + 1.16% = 2.76%
   * - VSS
     - 1.63% / 1.62%
     - 0.46% / 0.50%
     - 1.71% + 1.07% = 2.78%

These are estimates (timer power with default activity in the front end,
given powers at the top); the final figures come from sign-off. The
denser bumps took 0.13 points off the top's VDD estimate at 8% more power,
and about nothing off VSS, whose points grew from 276 to 480. The front
end's M5 pairs at 2.7 um did not lower its own estimate beyond the power's
rise.

Release 1.1 unchanged
---------------------

``sdc_g1125_compare.txt``: every level's SDC, read at g1125 on release
1.1's databases in both modes, with and without ``SCAN_EN_FREE``, writes
the same constraints as before the grade (``write_sdc``, line for line).

Bench at the grade's period
---------------------------

``bench_g125.txt``: ``signoff run signoff/g125/lpm_top.toml --only
lock,design,bench`` and the stage's configuration: the locked bench passes
at ``+period_ns=0.8`` with IPv4 latency 43 cycles, pass 23 cycles, 2,000
IPv4 and 1,000 IPv6 lookups per 1,000 cycles, as at 1.125 GHz.

Not checked here: clock trees, routing, hold at FF, sign-off.
