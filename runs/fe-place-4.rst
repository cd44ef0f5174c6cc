fe-place-4: lane valid registers outside the east strip
=======================================================

With the port buffers in the strips, four lane-out registers stayed in the
core (``fe-place-4/edge_registers.txt``)::

    u_arb.issue_vld\[2\]$_SDFFE_PP0P_ 40.8 um from the east edge (lane_out[365])
    edge_registers_beyond_limit 4

These are the ``vld`` bits of the four lanes. Each drives the side tables and
the FIFOs as well as ``lane_out``, so synthesis put a fanout buffer and an
inverter between the register and the port buffer, three cells, one more than
the floorplan's trace followed, while the measuring script follows three.

Fix: the floorplan's trace follows up to three combinational cells, like the
measuring script. In fe-place-5 all 672 lane-out registers are within 13.8 um
of the east edge.

The timing report of this run did not run: another process had rewritten the
flow's ``vars.sh`` in the block's objects folder with the fast corner's
libraries (STA-0453, BUFx2_ASAP7_75t_R not found). The measurements now write
their own copy of the flow's environment under ``build/flow/BLOCK/measure``.
