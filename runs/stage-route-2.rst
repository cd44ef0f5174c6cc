stage-route-2: the stage rebuilt with hop budgets and balanced port registers
=============================================================================

Variant ``r2`` of ``lpm_stage``, built from synthesis to GDS in a fresh clone
with an empty build folder at commit 0011876 (``make build-all``), then
``signoff run signoff/lpm_stage.toml -D variant=r2`` on it. Lines in
``stage-route-2/backend.txt``, ``port_registers_final.txt`` and
``signoff.txt``.

Changes since stage-route-1, each at a cause found there (Design review,
Implementation review C1 to C4):

* Minimum budgets of 17.8 ps at the ring and return inputs and -35.6 ps at
  their outputs, derived from the routed views (Timing constraints,
  Partition hops), in place of 0.
* The return input buffers are BUFx4f.
* The clock step trims the tree builder's delay chain of the ungated
  registers (two of ten buffers) and balances the clock gates' branches
  that hold port registers (one gate raised a level, one behind a new
  buffer).
* Repair aims 10 ps inside setup.

A first r2 build at 8e21c59, without the chain trim and the gate balancing,
had its ungated port registers 46 to 68 ps after the mean at the clock step
and 66.3 ps at global route (limit 44.4 ps once extracted); it was stopped in
detailed routing.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - stage-route-1 (r1)
     - stage-route-2 (r2)
   * - setup at SS
     - -36.2 ps, 2 endpoints
     - +10.2 ps
   * - output setup
     - -2.1 ps at ``ret_out[388]``
     - met
   * - hold at FF
     - +5.0 ps
     - +4.8 ps
   * - slew misses
     - 2 (411 ps at ``ret_out[526]``'s register)
     - 0
   * - port-register skew at SS
     - 48.7 ps
     - 33.3 ps
   * - hold buffers on ``ring_in`` paths (own count)
     - 2,947, up to 5 a path
     - 1,691, up to 3 a path
   * - hold buffers on ``ret_in`` paths (own count)
     - 307
     - 196
   * - global route overflow
     - 0
     - 0 (35.9% of the tracks)
   * - signal wire
     - 321,524 um
     - 308,750 um
   * - static drop, worst rail
     - 0.80% (VSS)
     - 2.64% (VDD)

Every timing, slew and skew check passed; the run failed only where
``signoff/pending`` still listed the misses of stage-route-1 (sign-off
fails a pending row that nothing fails under) and where the recorded
figures of r1 differ (``record``).

The drop rose. The new macro grid (M5 pairs over each bank) came with a
2 um halo, in which pdngen cut the core's M5 straps; the VDD rail of the
first row above the two middle banks then reached no M5 strap for 33 um,
and the clock buffer ``clkbuf_0__09692_`` at (47.4, 46.2) sees 18.5 mV.
The stage stays inside its own 3% limit, but with the top's 0.9% at the
stage (top-grid-1, case p1) the two levels would add to 3.5%. The macro grid
lost its halo (commit 15fc781); the first rows beside each bank have their
via stacks again at the floorplan, and the stage was built once more (r3).

The hold buffers on the ring inputs are what the 17.8 ps budget asks for:
the ring-in registers sit behind clock gates and arrive up to 20 ps after the
mean at FF, and repair keeps a 15 ps margin. They now number one to three on
a path; where on the path they sit was not examined.
