Speed grade g125
================

Grade g125 runs the core clock ``clk`` at 1.25 GHz (800 ps) in ``func``
at every level. Everything else keeps the specification's figures: 27 ps
setup and 8 ps hold uncertainty on ``clk``, 75 and 8 ps on ``hclk`` at
2.5 ns, ``shift`` at 10 ns on both clocks, the key, credit, result and
AHB-Lite port delays (400, 400, 445 and 1,100 ps), four lanes, the SLVT
share, the drop per rail, the layers, the channels and the outlines of
release 1.1. The cycle counts do not change (``STAGE_CYCLES`` 3, reissue
turn-around 2), so the latencies stay at 43 cycles for IPv4 and 23 for a
pass, and the lookup rate rises by 11%.

Release 1.1's grade is called g1125. Both grades build from the same
files; ``SPEED_GRADE`` chooses one, and the RTL and the netlists of
synthesis are the same in both.

Building the grade
------------------

.. code-block:: sh

   make signoff SPEED_GRADE=g125          # every level, ECO rounds, own checks
   make place-stage SPEED_GRADE=g125      # one step, variant g125

``flow/lib/grade.mk`` turns ``SPEED_GRADE`` into the period that the flow
and synthesis use and exports the name, which each level's SDC reads.
Variants of the grade begin with ``g125`` (the plain flow's ``g125`` at
every level, ECO rounds ``g125e``), and make stops when a variant does not
belong to the grade asked for. The grade keeps its files apart from
release 1.1's:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (g1125)
     - grade g125
   * - sign-off configurations
     - ``signoff/LEVEL.toml``, ``LEVEL_eco.toml``
     - ``signoff/g125/LEVEL.toml``, ``LEVEL_eco.toml``
   * - sign-off names and run folders
     - ``LEVEL``, ``build/signoff/LEVEL``
     - ``LEVEL-g125``, ``build/signoff/LEVEL-g125``
   * - design files
     - ``designs/LEVEL.json`` (0.8889 ns)
     - ``designs/g125/LEVEL.json`` (0.8 ns)
   * - plain top's partition views
     - ``build/flow/lpm_top/views``
     - ``build/flow/lpm_top/views-g125``
   * - flat timing, scan flush
     - ``build/flat``, ``build/scan``
     - ``build/flat-g125``, ``build/scan-g125``
   * - ECO change lists
     - ``flow/LEVEL/eco.tcl``
     - ``flow/LEVEL/eco_g125.tcl``
   * - ECO start hashes
     - ``flow/release-1.0.sha1``
     - ``flow/g125-start.sha1``
   * - pictures
     - ``doc/images``
     - ``doc/images/g125``

The sign-off settings that both grades share (files, scan, macros, unread
inputs, crossings) stand in ``signoff/parts``; each grade's configuration
includes its level's locked limits, the shared part and its own modes,
port budgets and, at the top, partition reports and power sources.

Constraints
-----------

Each SDC takes the core period from the grade (888.9 or 800.0 ps). The
partition hops' minimum input delay is 2% of the core period to 0.1 ps
(17.8 ps at g1125, 16.0 ps at g125), which sign-off's port entries of 2%
allow; the minimum output delay stays at -35.6 ps, so an output must leave
at least 35.6 ps after its partition's mean. The port budgets stay at 55%
of the period outside every partition port: at placement every partition
path class had at least +33.5 ps (Measured at placement, below), and flat
timing checks each hop whole.

The flow leaves ``scan_en`` free so that hold repair sees the shift paths,
and therefore times it against the func period, which sign-off never
does (case analysis in func, 10 ns in shift). At 800 ps its 440 ps budget
left the enable's buffer tree short by 84 ps at placement, so at g125 the
flow counts ``scan_en`` from the mean arrival. Release 1.1's grade keeps
the budget it was built with; at g1125 every SDC writes the same
constraints as before the grade existed (run g125-place-1).

Power grid
----------

The summed drop at the front end's cells was 2.81% on VDD in release 1.1
(1.74% in the top's grid at the front end's pins, 1.07% inside it), and
logic power rises with the clock. The grade therefore takes bump rows
18.9 um apart instead of 37.8 (23 x 7 bumps, a rail's nearest bumps 33 um
apart) and M5 pairs at 2.7 um in the front end. The M8 and M9 mesh is
already at pdngen's largest width, and release 1.1's grid is unchanged.

Clock tree
----------

Sign-off holds port registers within 5% of the period of their clock's
mean, 40 ps at g125. After the stage's clock step sixteen ungated port
registers at the west edge came 33 to 50 ps late, each behind a buffer
that the tree builder had hung on a late net. At g125 the clock step
raises the clock buffer of each port register more than 25 ps late up the
ungated tree by as many buffer levels as its registers are late
(``backend::raise_late_port_registers``): the stage's worst port register
went from 49.7 to 32.2 ps after the tree.
