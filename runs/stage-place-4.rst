stage-place-3 to stage-place-5: congestion at the west strip
============================================================

Once the boundary registers were held in their strips (stage-place-3), the
global-route estimate at placement went from no overflow to 5,491, all of it
between x = 10 and 30 um, along the whole height (``stage-place-4/congestion.txt``)::

    M4              279294        135311           48.45%             7 /  0 / 1528
    M6              262422        117297           44.70%             7 /  0 / 2890
    Total          1521749        675033           44.36%            20 / 19 / 5504

Keeping the ring registers level with the centre band (stage-place-4) did not
change it. The cause was the port buffers: global placement keeps every cell
that is not a member out of a region, so each port buffer landed just east of
the strip, 15 to 21 um from its pin, and every ring and return bit crossed
the strip's edge twice (pin to buffer, buffer back to the register)::

    net ret_out[100]: port at x 0.0, output1467 at x 21.49
    net ring_in[200]: port at x 0.0, input903 at x 17.50

Fix (stage-place-5): the floorplan script makes the port buffers itself
(``buffer_all_ports``, with ``DONT_BUFFER_PORTS = 1`` for the flow) and puts
each one in the strip of its register. ``dont_touch`` keeps them through the
buffer removal ahead of timing-driven placement, and is lifted with the
regions after global placement.

.. list-table::
   :header-rows: 1

   * - run
     - strips
     - overflow
     - setup WNS (ps)
   * - stage-place-1
     - none
     - 0
     - -78.4 (earlier RTL)
   * - stage-place-3
     - full height
     - 5,491
     - 79.3
   * - stage-place-4
     - ring registers level with the centre band
     - 5,504
     - 101.6
   * - stage-place-5
     - as 4, port buffers in the strips
     - 0
     - 87.5

The RTL of the walker changed between these runs, so their slacks are not
comparable with each other; their congestion is.
