fe-route-1: the front end's first routed layout
===============================================

Variant ``be2`` of ``lpm_fe`` went on from fe-grt-2 through detailed routing,
fill and the final report. Detailed routing took 1 h 35 min on four threads
and ended with no violation (``DRT-0199 Number of violations = 0``); the GDS
merged without orphan cells. Its pins are those of the first pin plan, with
the return bus centred, so this layout does not abut the stages of variant
``r1``.

Final report, extracted, at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - figure
     - fe-grt-2
     - fe-route-1
   * - setup WNS (SS)
     - +2.9 ps
     - -7.3 ps (one endpoint)
   * - hold WNS
     - +15.0 ps
     - -0.3 ps (one endpoint)
   * - slew misses
     - 0
     - 42
   * - clock skew (setup)
     - 
     - 221 ps (report_clock_skew)
   * - utilisation
     - 59.5%
     - 59.5%

The worst setup path (``fe-route-1/backend_final.rpt``) ends at
``u_fifo1.head_rec[138]``, whose clock arrives 77 ps before its launch
register's. All 42 slew misses are loads of one 115-load net behind a
BUFx24 (``net4167``), at up to 342 ps against the library's 320 ps, which the
repair after global routing had met with global-route parasitics
(``fe-route-1/max_slew.txt``).

Fix
---

Design repair now keeps a 15% margin on slew and capacitance
(``SLEW_MARGIN``, ``CAP_MARGIN`` in ``flow/lib/backend.mk``). The remaining
setup and hold misses are left to a scripted ECO on the routed database.
