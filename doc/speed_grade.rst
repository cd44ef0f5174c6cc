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
of the period outside every partition port: the grade's flat timing leaves
every ring and return hop 181 ps or more of setup at SS, and each
partition's inside paths close within their 45% (Results, below).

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

ECO rounds
----------

The grade's last violations are closed by one ECO round at the front end
and one at the top (flow/lpm_fe/eco_g125.tcl, variant g125e on the plain
g125; flow/lpm_top/eco_g125u.tcl, variant g125u on the plain g125t; the
hashes of the plain databases stand in ``flow/g125-start.sha1``). A
functional round on g125u, g125v (flow/lpm_top/eco_g125v.tcl), then
brings the slave's ``ahb_hreadyout`` change into the layout (Top level,
AHB slave): two cells and four nets, the plain g125t still laid out from
the RTL before it (Releases):

* front end: both ports' candidate select flops, clocked 41 and 45 ps
  after the registers that their trees of about 200 loads feed, move onto
  an early leaf of the ungated tree (``eco::move_clock_pin``; useful skew,
  their own inputs have 171 and 195 ps of setup to spare). Setup went from
  -38.4 to +10.1 ps. Sizing the trees up instead read +12.6 ps before
  routing and -25.6 ps after it.
* top: two tree buffers (BUFx12f) at ``u_fe/clk`` move the front end's
  registers, which arrive before the mean of the top's own registers,
  later, so that the key ports' 400 ps count from nearly the same edge on
  both sides of the boundary: the top's setup in the flow's final report
  went from -17.2 ps (``key0_vld`` into ``u_fe``) to +11.4 ps; the round's
  hold repair takes the rest (run top-reset-1). The top's far-end slew at
  stage 3's config inputs, which neither level's sign-off judges (Design
  review, G6), is judged by the flat slew check; on g125u and on g125v no
  pin of the flat netlist is over its limit (runs g125-handoff-1 and
  g125-handoff-2).

The grade's rounds, like every round but release 1.1's front-end round
r5, hold the kept wires of nets with non-default rules through each route
pass and put them back where the router changed only their RULE marks, so
that sign-off's ``nets_rerouted`` counts the nets whose wires changed (50
at the front end, 8 at the top). Every round's record names the cause of
each cell it adds, resizes or removes, and the clocks' mean arrivals and
port-register window before and after. A buffer in front of a clock pin
and the pin's cell are named in the frozen except list, as is a register
moved to another clock net. Round r5 puts no wire back and keeps its
database (rebuilt with the present files: the same ``eco_2_place`` and
``6_final`` hashes).

Results
-------

Sign-off in the working tree, every level SIGNOFF PASS: stage g125 and
front end g125e with ``--record`` in run g125-route-1 (commit 107f149) and
again, against those figures, in runs top-reset-1 and hreadyout-1; top
g125u with ``--record`` in run top-reset-1, and g125v, its functional
round, with ``--record`` in run hreadyout-1, every figure below the same
at both:

.. list-table::
   :header-rows: 1

   * - figure
     - stage g125
     - front end g125e
     - top g125u / g125v
   * - checks
     - 28
     - 29 (``frozen``)
     - 30 (``frozen``, ``levels``)
   * - setup, SS
     - +2.5 ps
     - +10.1 ps
     - +17.8 ps
   * - hold
     - +3.2 ps
     - +3.7 ps
     - +0.5 ps
   * - port registers (bound 40 ps)
     - 31.3 ps
     - 27.5 ps
     - 27.9 ps (``hclk`` 16.2 ps)
   * - worst slew, SS (320 ps)
     - 297.3 ps
     - 317.3 ps
     - 291.8 ps
   * - drop, VDD / VSS
     - 0.71% / 0.72%
     - 0.52% / 0.89%
     - 1.57% / 1.69% at the front end's pins
   * - power, TT, workload
     - 55.9 mW
     - 108.9 mW
     - 334.2 mW in all
   * - SLVT share of logic cells (35%)
     - 7.6%
     - 3.0%
     - 6.9%

The summed drop at the front end's cells is 2.10% on VDD and 2.58% on VSS
(release 1.1: 2.81% and 2.70%). Flat timing at 800 ps closes at SS and FF
in both modes; its least hop slacks are +23.8 ps of setup at SS and +2.8 ps
of hold at FF, both on the key inputs into the front end; the worst path of
all holds by +0.5 ps at FF inside the top's command queue, the top's own
worst; no pin of the flat netlist is over its slew limit (worst 317.2 ps,
inside the front end; runs g125-handoff-1 and g125-handoff-2, on g125u
and g125v). Every chain flushes, the four-state check passes, and the
channels are 6.102 um (runs top-reset-1 and hreadyout-1).
The bench's figures are release 1.1's: IPv4 latency 43 cycles, pass 23
cycles, 2,000 IPv4 and 1,000 IPv6 lookups per 1,000 cycles.

Small margins: the stage's setup (+2.5 ps) and hold (+3.2 ps), the top's
hold (+0.5 ps), the key inputs' hold in flat timing (+2.8 ps), and the
front end's worst slew (317.3 ps, 0.8% under 320 ps; the top's is 291.8
ps, 8.8% under).
