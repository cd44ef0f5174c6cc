stage-eco-1: ECO round on the routed stage, stopped with routing violations
===========================================================================

``make eco-stage VARIANT=r1 ECO_CORES=4`` on the layout of stage-route-1
(``flow/lib/eco.tcl``). Lines in ``stage-eco-1/eco.txt`` and
``drt_iterations.txt``.

The repair did what was asked of it before rerouting: 18 buffers on 23 nets
for slew, three threshold swaps for setup, and 275 hold buffers to bring 246
endpoints to the 15 ps margin, after which setup read +7.8 ps at SS and hold
+15.0 ps at FF with the changed nets unextracted. 296 cells were new, resized
or moved, and the wires of 266 nets were destroyed.

The detailed route stopped once with DRT-1231 on ``ring_p1[92]/SE``; the
round dropped that net's wires and routed again, as designed. The second
route then ran all 64 iterations (35 min) and ended at 559 violations, 288
of them M2 spacing and 181 shorts, spread over the die, many between clock
nets of the tree (``clknet_0_*``, which carry the tree's double-spacing
rule) and the rails. The round stops on any violation and wrote no
``6_1_fill.odb``.

Not tried for lack of time: routing the round with the tree's non-default
rule taken off the touched clock nets, or keeping the clock nets' wires and
destroying only signal nets. The stage stays at stage-route-1 for this pass,
with its setup, slew and port-skew misses listed as open.
