reset-mend-1: the top's reset faults, their tests and their mends
=================================================================

RTL runs of the top's unit benches (``tb/unit/top``, Icarus; Verilator
where named), in the working tree of commit df617c2 and, for the runs
before the mends, with ``rtl/lpm_ahb.sv`` and ``rtl/lpm_cdc_fifo.sv``
copied from the commit before it (release 1.1's RTL of both units). Every
line quoted is in the files of ``reset-mend-1/``.

The bench
---------

``tb_reset`` runs the top with bench models of the partitions, of
``lpm_sync`` (a changed bit taken one cycle late at random) and, new, of
``lpm_reset_sync``, whose first stage takes a release at the first edge
after it or one edge later (at random, or as a run sets it). Its runs:

* the earlier 192 resets (fabric, core, both, staggered; flowing and full
  queue; 24 offsets each), now with the reset model;
* a ROOT, NODE_HI or FENCE write as the master's first transfer after a
  fabric reset, the release taken at the master's edge and one edge late,
  six phases each (36 resets);
* two core resets of the minimum length, the second falling 0 to 24
  ``clk`` cycles after the first's release (25 pairs), with STATUS reads and
  ROOT, NODE and FENCE writes back to back;
* two fabric resets, the second falling 0 to 16 ``hclk`` cycles after the
  first's release (17 pairs), with a ROOT write first after each release.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - result (seed 1)
     - file
   * - both units as in release 1.1
     - FAILED, 78 errors: the earlier runs with a fabric reset (43: the first
       node pair after the release got OKAY and never arrived, or got OKAY
       during a core reset); first writes with the late release (24: every
       ROOT, NODE_HI and FENCE got OKAY and never took effect); two core
       resets (11: CORE_RESET 0 during the second reset, writes accepted
       then); two fabric resets pass
     - ``tb_reset_release11_rtl.txt``
   * - slave mended, queue as in 1.1
     - FAILED, 28 errors, all in the two core resets
     - ``tb_reset_slave_mended_only.txt``
   * - queue mended, slave as in 1.1
     - FAILED, 62 errors, in the runs with a fabric reset and the first
       writes with the late release
     - ``tb_reset_queue_mended_only.txt``
   * - both mended (df617c2)
     - PASS, 270 iterations; 18 of the 36 first writes began their data
       phase with the slave in reset; CORE_RESET fell at most 13 ``hclk``
       cycles after a release; the first write after a fabric reset waited at
       most 4 cycles
     - ``tb_reset_mended.txt``
   * - both mended, seeds 1 to 4; seed 2 in Verilator
     - PASS each (``tb_queue`` too); CORE_RESET at most 13, 12, 12 and 10
       cycles; first-write waits at most 7
     - ``unit_seeds.txt``
   * - a copy of the bench with the bound at 9 cycles
     - FAILED: "CORE_RESET fell 10 hclk cycles after core reset 2 rose"
     - ``tb_reset_bound9.txt``

The fabric side's own WAIT_FALL (two fabric resets) meets the interface's
fabric-reset rules before and after the mends, so it was left as it is.

Two behaviours that the mends bring, both in the interface: a write
started in the first cycle after a release may wait one cycle more (the
slave's reset releasing), and where a new fabric reset falls within 4
``hclk`` cycles of a release, a held data phase can keep
``ahb_hreadyout`` low until the second edge after the fall. The bench's
monitor allows exactly that, and nothing before the first ``hclk`` edge
after power-up, when the slave's reset-less registers still hold their
power-up values.

Other checks of the mended RTL
------------------------------

* The top's locked bench, sign-off's ``lock``, ``design`` and ``bench``
  of ``lpm_top`` and ``lpm_top-g125``: PASS, 16 of 16 bench items at each
  grade, latency 43 and pass 23 cycles as before.
* ``make xcheck``: PASS.
* ``make -C tb/unit/top all`` (lint, parse and generic synthesis of the
  units, both benches): exit 0.
