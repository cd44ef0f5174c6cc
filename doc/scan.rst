Scan
====

Full scan at every level, inserted by the flow's own odb script
``flow/lib/scan.tcl``, and checked by a chain flush in gate simulation
(``scripts/scan_flush.py``) and by a four-state check of the RTL
(``scripts/xcheck.py``). Sign-off does not trace chains.

Insertion
---------

Two hooks of the flow source ``scan.tcl`` and call its procedures:

.. list-table::
   :header-rows: 1

   * - hook
     - file
     - what it does
   * - ``POST_FLOORPLAN_TCL``
     - ``flow/lib/scan_swap_hook.tcl``
     - every ``DFFHQNx1`` to ``x3`` becomes the ``SDFHx1`` to ``x3`` of the same
       threshold, under the same name and nets, with SE on ``scan_en``; every
       clock gate (ICG) gets SE on ``scan_en`` in place of the tie cell that
       synthesis gave it, and the tie goes
   * - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/lib/scan_stitch_hook.tcl``
     - one chain for each clock domain, ordered by placement, SI from the
       previous flop's QN, ``scan_out`` driven from the last QN through a
       ``BUFx2`` in place of its tie

The stitch runs after the global placement with pins (``3_3_place_gp``):
the partitions' pins are placed in the floorplan, so the flow skips the
global placement without pins and no cell has a place before that step.

The flops with an asynchronous set or reset (``DFFASRHQNx1``, the four flops
of the two reset synchronisers in ``lpm_top``) have no scan twin and stay out
of the chains. ``DFFHQx4`` has no scan twin either: the swap stops with an
error if synthesis used it. Macros and the hardened partitions are not on the
chains of the level that places them.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - ports
   * - ``lpm_stage``
     - core
     - ``clk``
     - ``scan_in`` to ``scan_out``
   * - ``lpm_fe``
     - core
     - ``clk``
     - ``scan_in`` to ``scan_out``
   * - ``lpm_top``
     - core
     - ``clk``
     - ``scan_in[0]`` to ``scan_out[0]``
   * - ``lpm_top``
     - fabric
     - ``hclk``
     - ``scan_in[1]`` to ``scan_out[1]``

``scan_in[2]`` to ``scan_in[6]`` and ``scan_out[2]`` to ``scan_out[6]`` of the
top are wired to the partitions' own chains in the RTL.

Order: greedy nearest neighbour from the ``scan_in`` pin, over a grid of
bins. A stitch with a flop on a clock that has no chain stops with an error;
with one chain a clock no chain changes clock and no lockup latch is needed.

Synchronisers: a flop whose D comes, through buffers and inverters only,
from a flop or macro of another clock, and whose output feeds one flop of
its own clock and nothing else, is a synchroniser's first stage. The chain
goes from it straight to its second stage, so that the first stage drives no
other flop and no chain ends on it. The top has 16 such pairs, all in
``lpm_sync`` instances.

Inversion: ``SDFH`` has only QN, so every flop of a chain inverts. What
enters ``scan_in`` leaves ``scan_out`` after n shift cycles, inverted if n is
odd.

The stitch writes two files into the block's reports folder:
``scan_chains.tsv`` (one line a chain: name, clock, ports, length, inverted,
wire length) and ``scan_order.txt`` (the flops of each chain in order).

Chain flush
-----------

``scripts/scan_flush.tcl`` writes the gate netlist of a database (``ODB``
in, ``NETLIST`` out, in the flow's environment of the block);
``scripts/scan_flush.py`` simulates it in Verilator:

.. code-block:: sh

   python3 scripts/scan_flush.py --netlist NETLIST --chains scan_chains.tsv \
     [--stub lpm_fe=NETLIST --stub lpm_stage=NETLIST \
      --chain NAME,CLOCK,SCAN_IN,SCAN_OUT,LENGTH,INVERTED ...] \
     [--work DIR] [--break-si [INDEX]]

- Shift mode: ``scan_en`` 1, every chain's clock at 10 ns, other inputs 0.
- Each chain gets ``00110101`` and then PRBS-15, its length plus 16 bits
  long, then zeros, for twice its length plus 16 cycles. The whole pattern
  must leave ``scan_out`` after exactly as many cycles as the chain has flops,
  inverted as the chain report says. On a failure the script prints where the
  pattern does come out, if it does.
- The number of scan flops in the netlist must equal the sum of the chain
  lengths, so that no flop is left off a chain.
- Cell models: Yosys writes every ASAP7 cell that has a Liberty function
  (typical corner, three thresholds) once into ``build/scan/models``. The
  Liberty views give the clock gates no function, so ``tb/scan/asap7_icg.v``
  models them (enable latched while CLK is low). The macros use
  ``rtl/macro/*.sv``; taps, fillers and decaps are empty modules.
- At the top, ``--stub`` replaces each partition by a module with its ports
  (from any netlist of it) whose scan path is one non-inverting flop. Each
  of ``scan_in[2]`` to ``scan_in[6]`` is then given as a chain of length 1,
  which checks the top's wiring to the partitions' chains.
- ``--break-si`` ties the SI of one scan flop (the middle one of the netlist,
  or the index given) low; the flush must then fail.
- Exit status: 0 every chain flushes; 1 a chain does not, or the count
  differs; 2 the run could not be made.

``tests/cases/scan`` holds a four-flop chain, two of its flops behind a clock
gate whose enable is low (``chain_good.v``), and two bad copies: one flop
without SI (``chain_broken_si.v``) and the gate's SE tied low
(``chain_gate_closed.v``), with their ``chains.tsv``.

X check
-------

``scripts/xcheck.py`` compiles the RTL of ``lpm_top`` with the macro models
and ``tb/scan/xcheck_tb.sv`` in Icarus (``-g2012``) and runs it:

- Every register starts X. ``rst_n`` is held for 16 ``clk`` cycles and
  ``hresetn`` for 8 ``hclk`` cycles (their minimum lengths), both asserted at
  time 0, then the bench idles for 300 ``clk`` cycles (``--idle``).
- Valids, ``ahb_hsel`` and ``ahb_htrans`` are 0, ``ahb_hready`` is 1 and
  ``scan_en`` 0; data inputs (key fields, AHB address, direction, size and
  write data, ``scan_in``) are X throughout.
- From each reset's release, ``keyN_crd``, ``keyN_rdy``, ``resN_vld`` and
  ``scan_out`` are sampled on every falling edge of ``clk``, and
  ``ahb_hreadyout`` and ``ahb_hresp`` on every falling edge of ``hclk``; each
  must be 0 or 1. The bench also prints the ready bits and the credits
  returned, which shows that the core left reset.
- ``--mutate FILE:TEXT`` deletes the first line that holds TEXT from a copy of
  one RTL file in the work folder and simulates with that copy.
- Exit status: 0 pass, 1 an output unknown, 2 the run could not be made.

Icarus 13 compiles the RTL with ``-gsupported-assertions``: it does not
support the concurrent assertions in ``lpm_fe_arb``, ``lpm_fe_fence``,
``lpm_fe_fifo``, ``lpm_fe_port`` and ``lpm_fe_side`` and skips them. It warns
that ``always_comb`` blocks with constant selects (``lpm_result``,
``lpm_ahb``, ``lpm_fe_fence``, ``lpm_stage_walk``, ``lpm_pkg`` functions) are
sensitive to the whole vector, which changes no value.

What was run
------------

The hooks ran inside the flow (synthesis to ``3_place``, four threads, the
project's ``DONT_USE_CELLS``) for both partitions. The top was swapped and
stitched in one session on a copy of its ``3_3_place_gp.odb``.

.. list-table::
   :header-rows: 1

   * - level
     - flops swapped
     - clock gates
     - chain lengths
     - wire (longest link)
     - flush
   * - ``lpm_stage``
     - 3,811
     - 29
     - core 3,811, inverting
     - 4,665 um (99 um)
     - pass on the ``3_place`` netlist, 35 s
   * - ``lpm_fe``
     - 6,148
     - 131
     - core 6,148, not inverting
     - 5,945 um (96 um)
     - pass on the ``3_place`` netlist, 44 s
   * - ``lpm_top``
     - 1,016 (4 kept out)
     - 15
     - core 303, fabric 713, both inverting
     - 1,673 um (482 um), 1,116 um (48 um)
     - pass, all seven chains, with stubs, 12 s

Runs seen to fail:

- ``--break-si`` on the stage's ``3_place`` netlist: the chain fails (1,912 of
  3,827 bits wrong; the pattern never comes out), exit 1.
- ``--break-si 100`` on the top: the core chain fails, the fabric chain and
  the stub chain pass, exit 1.
- ``chain_broken_si.v`` and ``chain_gate_closed.v``: exit 1;
  ``chain_good.v``: exit 0. ``chain_good.v`` given as length 3, or as
  inverting, fails and reports that the pattern comes out after 4 cycles,
  not inverted.
- X check: passes on the RTL (both ready bits 1, 8 credits returned on each
  port). With ``--mutate "lpm_fe_port.sv:owed_q <= 4'(CREDITS);"`` (the credit
  count's reset removed) ``key0_crd`` and ``key1_crd`` are X from the first
  sample after the release, exit 1. With the reset of ``error_second`` in
  ``lpm_ahb`` removed the check passes: ``ahb_hreadyout`` and ``ahb_hresp``
  mask it while no transfer is active, so the check sees only what reaches
  the outputs.
