fe-cts-3, fe-grt-2 and fe-cts-4: front end at 97.63 um, tree and global route
=============================================================================

Variant ``be2`` of ``lpm_fe``: the placement of fe-place-7 (scan flops,
97.632 x 135 um, 52.1%) copied from ``base``, then the clock step of
fe-cts-2 (``flow/lib/backend.mk``, ``flow/lib/clock.tcl``). Lines in
``fe-cts-3/backend.txt`` and ``fe-grt-2/backend.txt``.

fe-cts-3: clock tree and repair
-------------------------------

::

    backend: buffer on input scan_en
    backend: buffer on input scan_in
    before repair: slow setup -66.6 (15 endpoints), hold -91.3; fast hold -61.8; 1,895 endpoints failing hold
    after repair:  slow setup  +1.7, hold +19.7; fast setup +187.5, hold +13.3
    slow  clk flops 6148: mean 292.1, least 269.5, most 333.8, spread 64.2
    fast  clk flops 6148: mean 163.0, least 146.4, most 193.8, spread 47.4

Macros 9 to 20 ps before the flops' mean at SS. 7 setup buffers, 4,144 hold
buffers; cells 4,461.1 um2, 59.0%.

fe-grt-2: global route
----------------------

No overflow (31.6% of the derated tracks used, 305,051 um of wire); the
stock repair after it added 119 buffers on one net (slew and capacitance),
9 setup and 106 hold buffers. With global-route parasitics::

    backend:   slow  setup wns     2.9 tns       0.0   hold wns    20.4 tns       0.0
    backend:   fast  setup wns   188.6 tns       0.0   hold wns    15.0 tns       0.0
    slow  clk flops 6148: mean 300.5, least 276.6, most 358.8, spread 82.3

Cells 4,516.1 um2, 59.5%. Detailed routing went ahead from this database
(fe-route-1).

Where the hold buffers go
-------------------------

Endpoints within the 15 ps margin before repair (variant ``be3``, same
placement and tree), by start and end:

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
   * - flop to SI (scan chain)
     - 1,589
     - 3,538
   * - port to D (minimum input delay 0 from the mean)
     - 998
     - 998
   * - flop to macro input
     - 0
     - 560
   * - flop to D
     - 65
     - 358

The chain links dominate: each joins two neighbouring flops by placement,
QN straight to SI, often across two clock gates' subtrees. A chain ordered
within each gate's flops first would need fewer.

fe-cts-4: gate groups balanced by hand (rejected)
-------------------------------------------------

The tree's gated groups spread by group mean from -40.5 to +14.3 ps around
the ungated flops (large groups early, seven-flop groups late). A step that
moved each gate's clock input onto the ungated tree net that brought its
group nearest the mean narrowed that to -19.9 to +13.6 ps, but before repair
2,448 endpoints failed hold against 1,895, and repair still took 4,071 hold
buffers (4,144 without it), with setup at -5.9 ps. The step was taken out.
