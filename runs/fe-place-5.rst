fe-place-5: front end at 52%
============================

The front end at 91.26 x 135 um, with every boundary register in its strip.
Lines from the run (``fe-place-5/summary.txt``)::

    utilization_pct 52.0
    slvt_pct 3.4
    edge_register_worst_um 13.8
    setup_wns_ps 98.4
    setup_tns_ps 0.0
    hold_wns_ps 5.1
    route_overflow 0

The worst setup path starts at a flop that synthesis left unnamed (``_30858_``,
37 loads) and ends at ``u_port1.cand_rec[6]`` (756 ps, a fanout tree of three
buffers in the middle). The FIFO inputs have 138 ps or more.

Not checked here: clock tree, routing, scan, hold at the fast corner. Timing
uses ideal clocks and placement parasitics, with the FIFO macros'
typical-only view derated by 10% (an estimate).
