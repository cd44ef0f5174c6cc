stage-cts-2 and fe-cts-5: trees of the second pin plan, registers off long clock nets
=====================================================================================

Variant ``r1`` of both partitions: the return bus at the edge ends (see
stage-grt-1), placement, and the clock step of ``flow/lib/clock.tcl`` at
commit de68faa. Lines in ``stage-cts-2/backend.txt`` and
``fe-cts-5/backend.txt``.

Cause
-----

The front end's first full sign-off run (variant ``be2``, fe-route-1) failed
the clock-pin slew at TT, 95 ps against 60 ps on 11 of 6,148 pins. The
stage's first tree of ``r1`` showed the same pattern before routing: with
the typical libraries and placement parasitics (a scratch OpenSTA query,
not part of the flow), 26 clock pins were over 60 ps and the worst was 78 ps.
All sat on upper-level nets of the tree, where the tree builder had hung
registers up to 60 um from the net's buffer, for example::

    clknet_2_0_0_clk_regs   14 loads   bbox 36.1 x 50.2 um   (ret_out[29], lane_vld[0], stage_q[0] ...)
    clknet_3_2_0__09708_    15 loads   bbox 26.8 x 43.2 um   (cfg_wdata_q[30] ... [63])

Smaller clusters (``-sink_clustering_size 12 -sink_clustering_max_diameter
20``, a trial in a scratch variant) left these nets as they were.

Fix
---

After the tree, where a clock net reaches a register beyond 15 um of its
driver, or also drives tree buffers, all its registers go behind BUFx12f
buffers at the centres of 15 um squares, so that long clock wires drive only
buffers (``backend::buffer_far_clock_sinks``). Registers alone were moved;
moving the tree's own far buffers as well (a first trial) delayed whole
subtrees and raised the mean arrival by 45 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - stage, before (first r1 tree)
     - stage-cts-2
     - front end, before (fe-cts-3)
     - fe-cts-5
   * - registers moved
     - 
     - 298 behind 98 buffers
     - 
     - 427 behind 126 buffers
   * - worst clock-pin slew, TT, placement parasitics
     - 78 ps
     - 25 ps
     - 56 ps
     - 23 ps
   * - arrival at SS, mean / spread
     - 299.7 / 68.1 ps
     - 316.6 / 59.0 ps
     - 292.1 / 64.2 ps
     - 291.6 / 60.5 ps
   * - setup WNS at SS after repair
     - +3.3 ps
     - +1.2 ps
     - +1.7 ps
     - +4.0 ps
   * - hold WNS at FF after repair
     - +14.6 ps
     - +14.7 ps
     - +13.3 ps
     - +13.9 ps

Sign-off judges the slew on the routed layout; the front end's 56 ps at this
step became 95 ps there, so the margin is checked again after routing.
