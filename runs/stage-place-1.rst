stage-place-1: first placement of the stage
===========================================

The first run took ``lpm_stage`` through synthesis, the designed floorplan
(119.88 x 135 um) and placement, with no constraint on where the boundary
registers go. Lines from the run (``stage-place-1/summary.txt``)::

    utilization_pct 52.7
    drives east      672 registers, farthest  49.4 um: ring_out\[337\]$_DFFE_PP_ (ring_out[337])
    captures west    676 registers, farthest  41.9 um: ring_r\[403\]$_DFFE_PP_ (ring_in[403])
    edge_registers_beyond_limit 593
    setup_wns_ps -78.4

Global placement pulls the ring-in and ring-out registers towards the lane
logic that they feed or that feeds them, up to 49 um from their edge, while
the plan asks for every register on a path between partitions to sit within
15 um of the channel.

The setup miss of 78 ps was the walker's step path from ``nibble_q`` to
``ring_out[174]`` (24 cells, ``worst_path.txt``). It belonged to an early
version of the walker RTL, which was changed before the next run (counts moved
into the read cycle); no flow change was made for it.

Fix: each block's floorplan script now keeps its boundary registers in
inclusive regions 13 um wide along their edges (``confine_to_strip`` in
``flow/lib/floorplan.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - stage-place-1
     - stage-place-6
   * - farthest boundary register from its edge
     - 49.4 um
     - 13.8 um
   * - registers beyond 15 um
     - 593
     - 0
