g125-route-1: the 1.25 GHz grade routed, closed by ECO and signed off
=====================================================================

The grade's full pass in the working tree, from the placements of run
g125-place-1: clock trees, routing and GDS of the plain flow (``make
views-stage views-fe build-top SPEED_GRADE=g125``), one ECO round for the
front end and one for the top (``make eco-fe eco-top SPEED_GRADE=g125``),
and each level's sign-off with ``--record`` (``make signoff-lpm_stage
signoff-lpm_fe signoff-lpm_top SPEED_GRADE=g125 SIGNOFF_ARGS=--record``),
which wrote the grade's rows of runs/signoff.csv. Flow threads as in the
Makefile (7 in the back end and the rounds).

Stage
-----

The first clock step left sixteen ungated port registers at the west edge
33 to 50 ps after the clk mean at SS, against the 40 ps that sign-off
allows at 800 ps: ``ret_out`` and ``ring_out`` bits 29, 197, 365 and 533
(each lane's valid bit), ``lane_vld``, ``rst_q``, ``stage_q`` and
``cfg_vld_q``. Each hung behind one of the buffers that
``buffer_far_clock_sinks`` puts on long clock nets, which here hung on late
nets of the ungated tree. Three tries of the clock step:

.. list-table::
   :header-rows: 1

   * - try
     - change after the tree
     - worst port register after the tree
   * - 1
     - none
     - 49.7 ps
   * - 2
     - each late register onto a nearby ungated net or behind a new
       buffer on one (the first form of the step)
     - 57.2 ps: the nets that took them became later
   * - 3
     - each late register's clock buffer raised up the ungated tree by
       as many levels as its registers are late
       (``backend::raise_late_port_registers``)
     - 32.2 ps

Try 3 is the flow. Routed, the stage's final report read setup -0.6 ps
(``cfg_vld`` into the enable of clock gate ``_19247_``), hold +7.1 ps,
port registers 31.3 ps; sign-off, with its own extraction, passed:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``--record``)
     - stage g125
     - front end g125e
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``frozen`` with 2 excepted sinks)
   * - setup, SS
     - +2.5 ps (``cfg_vld`` to ``_19247_/ENA``)
     - +10.1 ps
   * - hold
     - +3.2 ps (SS, ``ret_in[57]`` to ``ret_out[57]``)
     - +3.7 ps
   * - port registers, SS
     - 31.3 ps (``cfg_addr_q[14]``), bound 40
     - 27.5 ps (``u_port1.key_rdy``)
   * - worst slew, SS
     - 297.3 ps
     - 317.3 ps
   * - drop, VDD / VSS
     - 0.71% / 0.72%
     - 0.52% / 0.89%
   * - power, TT
     - 55.9 mW
     - 108.9 mW

Front end
---------

The plain front end routed with 3,639 violations left after its third
iteration of detailed routing and none after the eighth (about 75 minutes
against 60 for release 1.1's r4); its final report read setup -38.4 ps on
five candidate-record bits of both ports, against +7.3 ps at global route,
and 25 pins over the slew limit on the extracted layout. Each failing path
starts at a port's candidate select flop (``_30858_``, ``_30860_``), which
drives about 200 loads through a three-level buffer tree; the selects were
clocked 41 and 45 ps after their records' registers.

* First form of the round (runs/g125-route-1/fe_g125e_first_form.txt): the
  trees' last two levels and the final AO21x1 of each path sized up, repair
  at +12 ps. Unextracted it read +12.6 ps; routed, -25.6 ps on port 0, whose
  tree the repair had rebuilt with clones 45 to 119 loads wide.
* Second form (flow/lpm_fe/eco_g125.tcl): useful skew. Both select flops,
  whose inputs have +170.9 and +195.2 ps of setup, move onto the early
  ungated leaf ``clknet_leaf_28_clk`` (236.3 ps at SS against 302.4 and
  307.8). The hold repair adds five buffers on the select's shift path
  into ``u_port1.read_ptr_q[0]``; setup repair sizes up 14 cells. Routed
  in two passes (DRT-1231 on ``net5833`` in the first), final report +10.1 /
  +3.7 ps, 0 slew misses.

The round's record (``eco.tsv`` in the variant's results) names the cause
of every added and resized cell and the clock figures: clk mean 286.2 /
160.4 ps at SS / FF at the start, 286.4 / 160.5 ps after, port window 27.7
then 27.5 ps. Each route pass held the 271 kept wires of nets with
non-default rules and put all 271 back; sign-off's ``nets_rerouted`` is 50
(the round destroyed the wires of 53 nets and the router named one more).

Top
---

The plain top (on the stage's g125 and the plain front end's views) read
at its final report setup -29.9 ps from ``key0_vld`` into ``u_fe`` (and
-5.9, -4.4 ps from two more key inputs), hold +0.9 ps, and lane 0's 28
result registers 30 to 41.1 ps before the clk mean at SS. The key ports'
400 ps count from the mean of the top's own clk registers (467.3 ps at
SS), while the front end's registers came 22 ps before it; the result
registers sit behind one clock gate, ``_4681_``.

* First form of the top's round (runs/g125-route-1/top_g125e_first_form.txt):
  two buffers in front of ``u_fe/clk``. ``eco::delay_in_front`` placed them
  at the partition's centre, which no row holds, and legalisation moved
  them 75 um away: the front end's clock pin came 113 ps later at FF, and
  the key inputs' hold at FF failed by 35.3 ps (775 endpoints). A buffer
  in front of a partition's pin now stands at the pin.
* Second form: three buffers at ``u_fe/clk`` and one in front of
  ``_4681_/CLK``. Final report +13.6 / +0.9 ps, port registers 26.1 ps. Its
  first sign-off failed ``frozen``'s clock_tree (six changes, the new
  buffers and their sinks not excepted); the rounds now name the cells and
  sinks of a buffer in front of a clock pin in the except list, and a
  branch of a clock net is a clock net, so that the buffers in series are
  all named.

Sign-off of the top
-------------------

``make signoff-lpm_top SPEED_GRADE=g125 SIGNOFF_ARGS=--record`` on top
g125e with stage g125 and front end g125e: SIGNOFF PASS, 30 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - top g125e
   * - setup, SS
     - +10.3 ps (``key0_vld`` to ``u_fe/key0_vld``)
   * - hold
     - +0.9 ps at FF (``trunk_cmd[58]`` to ``station_wdata[250]``)
   * - port registers, SS
     - 26.0 ps on ``clk`` (bound 40), 20.5 ps on ``hclk`` (bound 125)
   * - worst slew, SS
     - 311.9 ps (``_3936_/Y``), 2.5% under 320
   * - drop at the front end's pins, with every partition's current
     - 1.57% VDD, 1.69% VSS
   * - power, TT, workload
     - 334.1 mW
   * - frozen
     - cells added 4, removed 0, resized 0, moved 0, nets rerouted 6;
       the six clock-tree changes excepted by name
   * - levels
     - pass on stage g125's and front end g125e's GDS and sign-off runs

Summed drop at the front end's cells, as the project bounds it (the top's
worst at the front end's pins plus the front end's own worst): 1.57% +
0.52% = 2.10% on VDD and 1.69% + 0.89% = 2.58% on VSS, against 3% (release
1.1: 2.81% and 2.70%). The estimate before routing (g125-place-1) was
2.76% and 2.78%.

Flat timing
-----------

``make flat-timing-all SPEED_GRADE=g125 FLAT_SOURCE=signoff``: closed at
SS and FF in both modes (tables in runs/g125-route-1/). Least slack of
each hop group in ``func``:

.. list-table::
   :header-rows: 1

   * - group
     - setup, SS
     - hold, FF
   * - ring
     - +181.2 ps (``fe_s0``)
     - +58.7 ps (``fe_s0``)
   * - return
     - +224.7 ps (``s1_s0``)
     - +35.0 ps (``s0_fe``)
   * - key
     - +30.5 ps (``port_fe``)
     - +0.1 ps (``port_fe``)
   * - result
     - +91.7 ps (``top_port``)
     - +12.0 ps (``s3_top``)
   * - fence, reset
     - +56.7 ps (reset ``top_s3``)
     - +93.4 ps (``fe_top``)

The key inputs' window is the narrowest: the three buffers at ``u_fe/clk``
moved the front end's registers to the top's mean, which gave setup and
took hold, and +0.1 ps of hold at FF is left.

Partition budgets. Each hop's flat setup slack at SS exceeds the share
that its budget leaves unused: the ring and return hops have 181 to 345
ps, so the 55% outside each partition port holds at 800 ps with room, and
the stage's tightest inside path (``cfg_vld`` into the enable of
``_19247_``, +2.5 ps at sign-off) closes within its 45%. The budgets stay
at 55%; the minimum input delay is 16.0 ps (2% of 800 ps), and the return
hop into the front end keeps +35.0 ps of hold at FF with the front end's
clock delayed at the top.

Own checks
----------

``make flush-stage flush-fe flush-top FLUSH_ODB=6_final.odb``: every chain
of every level flushes. ``make xcheck``: PASS. ``make measure-final``:
SLVT 7.6% (stage), 3.0% (front end), 5.9% (top); channels 6.102 um.

Release 1.1 with the grade's files
-----------------------------------

Release 1.1's three levels (stage r4, front end r5, top t12, on their
databases of record-1.1; r5 rebuilt by its round with the present files,
with release 1.1's hashes) were signed off again with the split
configurations and the grade-aware SDCs, ``record`` compared: SIGNOFF PASS
at every level (29, 30 and 31 checks). Each summary equals release-1.1's
but for the verdict's release mark and the lock's third item, the locked
bench now in the lock (release11_check_*.txt). The stage's clock step,
rebuilt from its placement with the final code (variant g125x), gave
g125's ``4_cts`` hash (stage_rebuild_check.txt). Not rebuilt here: t12's
round with the present files (r5's was).

Not done in this run: the hand-off views, bus and budget tables of the
grade; the release run of the grade and release 1.1's from the same
commit, each in a session of its own.
