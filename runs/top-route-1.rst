top-route-1: the top routed with the routed partitions, sign-off and flat timing
================================================================================

Top variant ``t8`` (``make finish-top VARIANT=t8 PARTITION_VARIANT=r1
KEEP_VIEWS=1 TOP_CORES=8``, placement copied from ``t7``) on the routed
views of ``lpm_stage`` and ``lpm_fe`` of variant ``r1``, one corner a
session, with each partition's mean flop arrival written beside its view
(250.9 ps for the stage and 250.1 ps for the front end at SS). Lines in
``top-route-1/clock.txt``, ``backend_final.txt``, ``signoff.txt``,
``scan_flush.txt`` and the flat timing tables ``flat_timing_*.tsv``.

Clock step and routing
----------------------

At the clock step every partition's flops arrive within 16.3 ps of the
top's ``clk`` mean at SS and 14.3 ps at FF, the result registers within
35.5 ps, and the AHB registers within 15.6 ps of the ``hclk`` mean. 122
outputs that logic drives got a buffer beside their pin. Global routing had
no overflow (setup +27.9 ps, hold +13.2 ps); detailed routing ended with no
violation. Extracted, with the SPEF read for each corner: setup +72.0 ps at
SS, hold +7.5 ps at FF. The GDS holds the partitions' routed GDS.

Sign-off
--------

``signoff run signoff/lpm_top.toml -D variant=t8 -D partitions=r1 --record``
at commit 1c0cf36 passed 26 checks, DRC and LVS among them, and recorded its
figures. Setup +72.0 ps and hold +7.5 ps over all modes and corners.

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
   * - ir
     - 4.87% VSS, 4.28% VDD against 3%, worst inside the front end's
       outline
     - the front end's own drop (1.70%) adds to the top grid's from the
       bump array; the mesh over the front end is not resized yet (pending)
   * - electrical
     - 9 ports without a buffer: ``key0_crd``, ``key0_rdy``, ``key1_crd``,
       ``key1_rdy``, ``scan_out[2]`` to ``[6]``
     - wired straight from partition pins; the output-buffer step took a
       partition's view for a register (pending; the step is mended, not
       rerun)
   * - levels
     - open
     - the stage's own pending rows

The first top run (t7) had failed structure (constant read-data bits and
``HTRANS[0]``, now listed with reasons), parasitics and power (port-buffer
names holding a bus bit's brackets, now replaced), electrical (20 outputs
driven by logic, now buffered) and drc, lvs and levels (the partitions' GDS
looked up in another variant). Variant t9, with the output step's first
mend, routed alike and buffered the same 122 outputs, so it was not signed
off.

Scan and flat timing
--------------------

``make flush-top VARIANT=t8 PARTITION_VARIANT=r1 FLUSH_ODB=6_final.odb``:
all seven chains flush (the core and fabric chains of 623 and 713 flops and
the five partition chains through one-flop stubs).

``make flat-timing-all FLAT_SOURCE=signoff`` reads the three levels' final
netlists and the SPEF of each sign-off run, the stage's under each of its
four instances. Every hop closes at both corners in both modes:

.. list-table::
   :header-rows: 1

   * - hop group
     - worst setup, SS func
     - worst hold, SS func
   * - ring (front end to stage 0 and stage to stage)
     - +290.0 ps
     - +104.6 ps
   * - return bus, with stage 3's turn
     - +221.8 ps
     - +62.6 ps
   * - key ports
     - +111.8 ps
     - +74.4 ps
   * - results
     - +171.6 ps
     - +72.4 ps
   * - all paths
     - +19.6 ps
     - +31.1 ps (FF func: +4.3 ps all paths, +12.1 ps on the key ports)

1,905 drivers have no parasitics, all of them driving nothing (the trees'
dummy loads and unread inputs); the script now counts only those with loads
and still stops on a missing SPEF and on a renamed instance
(``make flat-timing-bad``).
