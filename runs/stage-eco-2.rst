stage-eco-2: the changed ECO round on the signed-off stage (r4), 157 routing violations
=======================================================================================

The ECO round was changed after stage-eco-1 (no margin beyond the
constraints, every clock net's wires kept unless its pins change, DRT-1231
handled by destroying the named nets' wires) and had not been run since. It
was run once on the signed-off stage of closure-2, in the same clone, to
show its behaviour where nothing needs repair:

.. code-block:: sh

   make eco-stage VARIANT=r4 ECO_VARIANT=r4-eco ECO_CORES=6

From the round's log (``5_4_eco.log`` of variant r4-eco):

.. code-block:: text

   backend:   slow  setup wns    24.7 tns       0.0   hold wns    13.1 tns       0.0
   backend:   fast  setup wns   166.4 tns       0.0   hold wns    10.6 tns       0.0
   eco: setup margin 0 ps, hold margin 0 ps
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 22732 cells locked for detailed placement
   eco: 3 new, resized or moved cells, wires of 3 nets destroyed, 568 clock nets kept
   [ERROR DRT-1231] Pin ret_out\[130\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231, wires of _00798_ destroyed; ...
   eco: DRT-1231, wires of _01754_ destroyed; ...
   eco: DRT-1231, wires of net4646 destroyed; ...
   [INFO DRT-0199]   Number of violations = 157.     (64th optimization iteration)
   eco: 157 routing violations after detailed route
   Error: eco.tcl, 2 eco: 157 routing violations

Findings:

* The repair itself behaved as meant: no setup or hold repair, and only
  three buffers, for slew misses that exist only under the flow's 15%
  repair margin (the round's own count of pins over the limit was 0 before
  and after).
* The router did not: its first pass already reported 185 violations,
  before any new wire of the three changed nets could account for them,
  and it stopped on DRT-1231 at three pins of untouched nets. After their
  wires went and 64 iterations (15 min 27 s), 157 remained: 153 metal
  spacing (134 on M2, 19 on M1) and 4 cut spacing on V5; 92 of them name a
  clock net (``clknet_*``), many against VSS or VDD. stage-eco-1 ended the
  same way, with 559 violations, many on clock nets.
* The cause is not found. The round's router arguments are the flow's
  (``eco::route_arguments`` against the flow's detail_route.tcl). The
  signed-off databases do not use the round: no level needed it.

The ECO stage is therefore not shown to work, and it stays open (Design
review, Implementation review C4).
