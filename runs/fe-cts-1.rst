fe-cts-1, fe-cts-2 and fe-grt-1: front end, clock tree and first global route
==============================================================================

Variant ``be1`` of ``lpm_fe``: synthesis of ``base``, floorplan and placement
again with the scan hooks (the ``base`` placement of the time had no scan
flops), 92.34 x 135 um, 55.4% after placement (3,627.6 um2 of cells). The
clock step ran with ``flow/lib/backend.mk``: corners ``slow`` and ``fast``,
BUFx12f tree with clock wires estimated on M5, the FIFO macros' clock pins off
the net during the tree, the SDC read again after it and timing repair in
``POST_CTS_TCL`` (``flow/lpm_fe/clock.tcl``).

fe-cts-1: macros on the register tree's leaves
----------------------------------------------

Each of the 24 macro clock pins (``wclk``, ``rclk``) joined the register leaf
net whose driver was nearest. Before repair::

    backend:   slow  setup wns  -136.6 tns  -52807.4   hold wns  -120.8 tns  -51371.0
    backend:   fast  setup wns    59.7 tns       0.0   hold wns  -119.2 tns  -67231.0

Repair stopped with ``RSZ-0060 Max buffer count reached`` after 5,492 hold
buffers, setup still -29.2 ps at ``_30849_/SE``.

Diagnosis, from the paths at the fast corner:

- A macro clock pin has 25 fF, as much as eight flops. Eight of them on one
  BUFx12f leaf (218 fF, 237 ps slew) put the macros 40 to 160 ps after the
  flops' mean (325 to 447 ps at SS against 287). Hold at ``wdata_in`` (50 ps
  in the macro's Liberty, 10% derate) then failed by up to 120 ps, and the
  flops on that leaf came late too.
- The setup misses ended at the clock gates' ``SE`` pins: ``scan_en`` timed at
  the functional period, from the mean arrival, against gates that are
  clocked 130 ps before the flops. Functional mode holds ``scan_en`` at 0 and
  shift mode runs at 10 ns, so that check binds in neither mode.

fe-cts-2: a clock buffer a macro
--------------------------------

Fixes in ``flow/lib/clock.tcl``:

- each macro gets a BUFx12f of its own beside its clock pins, fed from the
  ungated tree net that brings it to 30 ps before the flops' mean (three
  rounds of measuring and moving);
- ``set_false_path -setup -from scan_en`` in the flow only, hold kept;
- ``scan_in`` gets a buffer (the stitch joins the port straight to the first
  SI, where hold repair cannot delay it: the repair stuck at -18.9 ps there);
- the delay cells ``HB*xp67`` freed for hold repair, and the buffer limit
  raised to 40% of the instances.

::

    backend:   slow  clk flops 6148: mean 286.6, least 268.4, most 309.0, spread 40.6
    backend:   fast  clk flops 6148: mean 157.9, least 144.9, most 169.7, spread 24.8
    macros: 260 to 277 ps at SS, 144 to 158 ps at FF
    before repair: slow setup -35.2 hold -47.7, fast hold -31.8, 2,044 endpoints failing hold
    after repair:  slow setup  -4.7 hold +30.2, fast setup +186.8 hold +11.7

3,613 hold buffers, 6 setup buffers; cells 4,475.2 um2, 62.6%.

fe-grt-1: global route does not converge
----------------------------------------

Global routing of fe-cts-2 ran 30 overflow iterations, dropped the clock
nets' non-default rule (``GRT-0273``) and started 30 more; the congestion
report counted 747, 622, 559, 486, 619 and 597 overflowing tiles at
iterations 5 to 30 and 5 of the second round. The run was stopped.

Almost all of the overflow is horizontal between x = 75 and 85 um, where the
east strip (lane-out and return registers, 13 um wide) meets the core: at
iteration 15, 499 of 559 tiles, 1,090 of 1,186 tracks. Cell area by 5 um
column shows the strip at 310 um2 of flops in x = 80 to 85 and 78 um2 of hold
buffers in x = 85 to 90 (the return inputs: their minimum input delay is 0
from the mean arrival, and the return registers are clocked after it).

This placement is superseded by the ``base`` placement with scan at 97.63 um
(fe-cts-3).
