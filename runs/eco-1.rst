eco-1: the ECO stage's router, its cause and its mend; the ECO rounds of release 1.1
====================================================================================

The ECO round of stage-eco-1 and stage-eco-2 changed three nets and still
ended with 157 spacing violations after 64 iterations; its first pass
already reported 185. This run finds the cause by probing the detailed
router on release 1.0's routed databases as the flow left them, mends the
round inside the ECO stage (``flow/lib/eco.tcl``, ``flow/lib/eco_route.tcl``,
``flow/lib/eco.rules.mk``), and runs it on the front end and the top for
release 1.1 (Implementation review E1, E2).

The databases are release 1.0's of run closure-2 (commit ff66d90, stage and
front end r4, top t11), taken from that clone's build folder for the probes
and hard-linked into the working tree's build folder for the rounds; each
round's start passed ``make check-start-*`` against ``flow/release-1.0.sha1``
first. The probe script and the marker sort are kept in ``runs/eco-1``
(``drt_probe.tcl``, ``markers.py``); ``probes.txt`` holds each probe's
progress lines from its log.

Reading the markers
-------------------

The 157 markers that stage-eco-2 left (its ``5_route_drc.rpt``), sorted by
``markers.py`` against the 71 nets of the stage that carry a non-default
rule (the clock tree's ``CTS_NDR_*``, double spacing; list in
``stage_rule_nets.txt``):

.. code-block:: text

   count  kind  layer  side_nm  with_rule_net
   98  Metal Spacing  M2  27  True
   36  Metal Spacing  M2  18  True
   10  Metal Spacing  M1  18  True
   5  Metal Spacing  M1  8  True
   4  Metal Spacing  M1  7  True
   4  Lef58CutSpacingTable  V5  24  False

Every metal-spacing marker names a net with a rule, most against VDD or
VSS; the four cut-spacing markers lie on nets that the round routed. An
18 or 27 nm gap on M1 and M2 meets the default spacing and breaks only the
rule's double spacing.

Probes on the stage (r4), each from the named database with detailed_route
as the flow calls it (the probes' lines in ``probes.txt``):

.. list-table::
   :header-rows: 1

   * - probe
     - database and state
     - first pass (iteration 0)
   * - x1
     - ``5_2_route.odb`` as the flow's detailed route left it; nothing
       changed; every net keeps its guides (215,960)
     - 153 violations
   * - x2
     - ``6_final.odb`` with its fillers removed, as the ECO round loads it
     - 153 violations, the same progress line for line as x1
   * - x3
     - ``5_2_route.odb``, every net's guides cleared
     - DRT-0626 (guide loading failed): the router needs guides
   * - x4
     - ``5_2_route.odb``, three nets' wires destroyed, only they keep
       guides (60)
     - 77 violations at 30% of the pass (stopped there)
   * - x5
     - as x4, every net's non-default rule taken off
     - 11 at 30%, 26 after the pass, 7 after iteration 1, all 7 on the
       three routed nets
   * - x6
     - front end r4 ``5_2_route.odb``, three nets destroyed, only they keep
       guides, rules taken off
     - stopped at 50% with DRT-1231 at ``u_port0.slot_q[5][142]/D``, a net
       that was not changed

Causes, in the order the probes show them:

1. **The guides.** The start database keeps the global router's guides of
   every net from the flow's own route, and the detailed router routes
   every net that has guides: it routed the whole block again from the
   kept wires (x1, x2), which is why the first pass reported violations
   before any new wire existed. The database that the round loads is not
   the cause: ``5_2_route.odb`` and ``6_final.odb`` behave alike.
2. **The non-default rules.** Read back from the database, a clock net's
   kept wire is checked against its double-spaced rule as a whole, where
   the router's own route left the segments at the pins on the default
   rule; the markers at 18 and 27 nm beside the rails and pins follow (x4
   against x5, the stage-eco-2 markers).
3. **Pin access of kept nets.** The router may rip up a kept net near a
   routed one, and a pin of such a net has no access point in that session
   (DRT-1231, x6, and stage-eco-2's three).
4. **A second route in one session.** After a pass that stopped on
   DRT-1231, a second ``detailed_route`` in the same session started from
   the state the first left: the front end's second pass (first form of
   the round) began at 46 violations and reached 178 after its first
   iteration, as stage-eco-2's went from 157 to 349.

The mend (``flow/lib/eco.tcl``)
-------------------------------

* Only the nets without wires keep guides: those that the incremental
  global route gave to nets whose pins changed, and the flow's own for a
  net that a pass names; every other net keeps its wires and loses its
  guides (``eco::keep_routed_wires``).
* For the route, each non-default rule's layers take the layer's own
  spacing, restored after the route (``eco::set_aside_rules``,
  ``eco::restore_rules``); the nets keep their rules. A first form took the
  rules off the nets instead: it routed the same, and either way the router
  writes the kept wires of the nets with rules back with the same shapes and
  every segment marked TAPER (below).
* Each route pass runs in a session of its own from ``eco_2_place.odb``
  (``flow/lib/eco_route.tcl``). A pass that stops on DRT-1231, or ends
  with violations, writes the named nets to ``reroute.txt``; the next pass
  destroys their wires and routes them with the rest, at most four passes.
* Each pass ends after ten iterations at most; the log prints the router's
  count after each iteration (``eco: detailed route pass P, iteration I``).

Front end r5 (from r4)
----------------------

.. code-block:: sh

   make eco-fe                       # FE_VARIANT=r5, base r4, ECO_CORES=7

The change list (``flow/lpm_fe/eco.tcl``):

* ``_17116_/C`` split off the 65- and 28-load buffer tree of ``_17114_``
  onto a BUFx4f of its own (``eco_fe_select_any_1``): the enable of clock
  gate ``_30848_``, +2.7 ps at SS in 1.0's sign-off (E4);
* ``_17114_`` OR3x1 to OR3x2 (20 loads at 228 ps of slew, one more now);
* ``place6000`` and ``place5998`` BUFx5 to BUFx10: the next endpoints
  (+8.0 to +12.1 ps), behind three BUFx5 in series from ``_30860_``;
* margins: setup 12 ps, hold, slew and capacitance 0 (reasons in the file);
  the setup repair then split one more load of ``_30860_`` (one buffer).

From the round's log (``record-1.1/eco_lpm_fe.log``): worst setup at SS
+2.7 ps before and +16.7 ps after the repair (changed nets without their
new wires); cells added 2, resized 3, moved 2 (the two BUFx10, by
legalisation), removed 0; 11 nets destroyed. Route pass 1 stopped on
DRT-1231 at ``u_port0.slot_q[5][142]/D`` (net ``u_port0.in_q[142]``, the
one of x6); pass 2 routed the 12 nets: 131, 6, 1 and 0 violations after
iterations 0 to 3 (499 s). The except list names ``place5998`` and
``place6000``.

A first r5 of this run wrote the resized ``_17114_`` into the except list
as well; sign-off's ``frozen`` failed its ``listed`` item on it ("except
names that match no change"): a cell resized in place is a size, which
``logic`` allows, and ``placement`` flags only moved and removed cells. The
round now lists those two kinds only.

Compared with r4's DEF (``record-1.1/wire_diff_lpm_fe.txt``, by
``runs/eco-1/wire_diff.py``): 281 nets differ as written, 10 when the
TAPER marks are ignored, and 2 are new; the other 271 are the nets with
non-default rules, written back with the same shapes. Sign-off's figure
``nets_rerouted`` counts them (249 in record-1.1).

Top t12 (from t11, on stage r4 and front end r5)
------------------------------------------------

.. code-block:: sh

   make eco-top                      # TOP_VARIANT=t12, base t11, STAGE_VARIANT=r4, FE_VARIANT=r5

The change list (``flow/lpm_top/eco.tcl``):

* a delay cell (HB1xp67, ``eco_top_scan_in_0_hold``) in front of
  ``trunk_cmd[34]``'s scan input: ``scan_in[0]``'s path, -3.3 ps of hold at
  FF in flat timing (E3);
* the drivers of the four pins over 304 ps of slew at SS (5% under the
  limit, E4): ``_3576_`` and ``_3570_`` INVx3 to INVx4, ``_3924_`` and
  ``_3929_`` INVx1 to INVx2;
* margins: slew 5%, setup, hold and capacitance 0; the repairs found
  nothing more.

From the round's log (``record-1.1/eco_lpm_top.log``): cells added 1,
resized 4, moved 2 (``_3576_`` and ``_3929_``, the except list), removed
0; 10 nets destroyed, routed in one pass: 282, 4, 3 and 0 violations after
iterations 0 to 3 (341 s). Against t11's DEF: 70 nets differ as written, 8
with the TAPER marks ignored, and 1 is new.

Figures that the runs left
--------------------------

* The router still reports violations in its first iteration (131 in the
  front end's pass 2, 282 at the top) on wires that it then clears in two
  or three iterations; they are its own view of the kept wiring, not
  markers that remain.
* The router writes the kept wires of every net with a non-default rule
  back with TAPER marks on each segment: the shapes, the GDS and the
  extraction are those of the start, but sign-off's ``nets_rerouted`` counts
  these nets. Restoring them from the start database in the route session
  was tried outside the flow (the DEF then equals the start's byte for
  byte) but is not part of the round: it would also undo a rip-up that the
  router made to clear a violation.
