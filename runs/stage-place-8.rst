stage-place-7 to -8 and fe-place-6 to -7: outlines with scan flops
==================================================================

The scan hooks (``flow/lib/scan_swap_hook.tcl`` after the floorplan, chain
stitching after global placement) joined the partition flow. Every DFFHQNx1
became an SDFHx1 (1.35 um wide against 1.08), which took the outlines of
stage-place-6 and fe-place-5 over their targets::

    stage-place-7  utilization_pct 54.6   setup_wns_ps 32.2
    fe-place-6     utilization_pct 55.7   setup_wns_ps 75.9

The widths were set again from these placements, so that cells, taps and
macros with scan fill 53% and 52% of the core: the stage from 116.586 to
120.042 um and the front end from 91.260 to 97.632 um.

.. list-table::
   :header-rows: 1

   * - figure
     - stage-place-8
     - fe-place-7
   * - die
     - 120.042 x 135 um
     - 97.632 x 135 um
   * - utilisation (target)
     - 53.2% (53%)
     - 52.1% (52%)
   * - SLVT share of logic cells
     - 9.1%
     - 3.4%
   * - setup WNS, TNS
     - +36.0 ps, 0
     - +83.8 ps, 0
   * - hold WNS, ideal clock
     - +4.0 ps
     - -6.4 ps
   * - farthest boundary register
     - 13.7 um
     - 13.7 um
   * - global-route overflow
     - 0
     - 0

The stage's worst setup path runs from bank 7's read data into the walker's
node register ``g_lane[3].u_walk.ext_low_q[2]`` (803 ps); the arbiter's path
into the address pins arrives at 685 ps. The front end's worst path starts at
an ingress-buffer flop that synthesis left unnamed (``_30857_``) and ends at
``u_port1.cand_rec[10]`` (750 ps). The front end's hold miss is a shift path
between neighbouring flops of the chain (``reset_n_q/SI``, 4.7 ps of arrival
against 11.1 ps required) with an ideal clock; hold is repaired after the
clock tree.

Not checked here: clock tree, routing, hold at the fast corner. Timing uses
ideal clocks and placement parasitics, with the macros' typical-only views
derated by 10% (estimates).
