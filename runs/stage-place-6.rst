stage-place-6: stage outline at 53%
===================================

stage-place-5 measured 51.5% at 119.88 um. The width was set to 116.586 um
(core 114.426 um, a whole number of sites), so that cells, taps and banks
fill 53% of the core; the bank gaps shrink from 11.45 to 9.83 um and the
strips stay 15 um. Lines from the run (``stage-place-6/summary.txt``)::

    utilization_pct 52.8
    slvt_pct 9.2
    edge_register_worst_um 13.8
    setup_wns_ps 80.6
    setup_tns_ps 0.0
    hold_wns_ps 5.4
    route_overflow 0

The worst setup path runs from bank 1's read data through the read mux and
masks into the walker's node register (``g_lane[3].u_walk.end_base_q[13]``,
765 ps). The bank arbiter's path into the address pins arrives at 676 ps
(slack 135.7 ps), so it fits its one cycle with the cells as synthesised.

Not checked here: clock tree, routing, scan (flops are still DFFHQN), and
hold at the fast corner. Timing uses ideal clocks and placement parasitics,
with the banks' typical-only Liberty view derated by 10% (an estimate).

The run was repeated in a second variant from synthesis on. Every step's
database had the same hash as in the first (``3_5_place_dp`` e694446eef5a),
so placement with four threads repeats exactly.
