fe-place-2 and fe-place-3: front-end outline
============================================

The front end was first sized from its synthesis (3,082 um2 of cells, 2,809
um2 of FIFO macros) with an allowance for placement buffers, at 94.93 um wide.
Its first placement measured 50.5% (``scripts/utilization.tcl``), so the width
came down to 92.34 um (51.4%) and then to 91.26 um, where fe-place-5 measures
52.0%. Neither step changed the route estimate (no overflow) or left a setup
miss (WNS 128.5, 100.1 and 98.4 ps).

.. list-table::
   :header-rows: 1

   * - run
     - die width (um)
     - cells (um2)
     - utilization
   * - fe-place-2
     - 94.932
     - 3,226.0
     - 50.5%
   * - fe-place-3
     - 92.340
     - 3,152.9
     - 51.4%
   * - fe-place-5
     - 91.260
     - 3,147.9
     - 52.0%
