Verification
============

The top-level testbench drives ``lpm_top`` at its ports as the NPU does and
checks it against the Aoudad-LPM interface and specification, with the
vectors of the reference model (Reference model and test vectors). It is
``tb/lpm_top_tb.sv``, with the AHB-Lite master in ``tb/lpm_ahb_master.sv``.
It never looks inside the design. Each of its twelve runs is chosen with
``+test=NAME``. The ``clk`` period comes from ``+period_ns`` (0.8889 ns by
default), and ``hclk`` runs at 2.5 ns from a phase offset of 0.37 ns, so the
two clocks slide against each other through a run.

Build and run from the repository root::

    verilator --binary --timing -Wno-fatal --top-module lpm_top_tb -Mdir build/tb/obj \
        -Irtl rtl/lpm_pkg.sv rtl/macro/*.sv rtl/lpm_*.sv tb/*.sv -j 4
    build/tb/obj/Vlpm_top_tb +test=workload +period_ns=0.8889

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line that starts with ``ERROR``, and a run stops after 20 of them.

The testbench
-------------

Key senders
  Each port has a sender that keeps the credit count of the interface (Key
  ports). It sends only while ``keyN_rdy`` is high and its count is above
  zero, sets the count to zero when ``rdy`` falls, and drops every tag that it
  has outstanding on that port at the fall. Keys of a case go out in file
  order per port, with the file's gap as the minimum number of idle cycles.
  The testbench assigns tags itself from a rolling counter that skips
  outstanding tags, so a tag lost in a reset is not used again for 1,024 keys;
  the tag in the vector file is not sent.

Scoreboard
  Every result is checked by tag against the expected leaf and status of its
  key, or the alternative where the vector allows it. The status must match
  the leaf (miss, hit or error cause). The latency of a key runs from the
  cycle in which ``keyN_vld`` is high to the cycle in which ``resN_vld`` is
  high.

AHB-Lite master
  A pipelined master (address phase, then data phase) that follows
  ``ahb_hready``. The bus has a second slave, selected with ``ahb_hsel`` low,
  with a set number of wait states, so ``ahb_hready`` can be low while the
  coprocessor is not in a data phase. Every transfer states the response and
  read data that it expects.

Bench table
  A small table of the testbench's own, written on a table select and nodes
  that the loaded case does not use. Its root misses at level 0 for nibble 15
  (a walk of one pass), a chain ends at level 4 for nibble 3 (two passes), and
  three value nodes at level 1 return a leaf that encodes the word last
  written to them: a word for value v gives leaf 0x100 + 2v + (v mod 2),
  with the low bit taken from the low word, so a word made of two writes
  does not decode. The testbench uses it to measure the first pass and the
  pass, and to see by lookups which node writes took effect.

Checks in every run
-------------------

* Every key taken gives exactly one result, no result comes for a tag that is
  not outstanding or was lost in a reset, and the results match the model.
* ``keyN_rdy`` falls within 3 ``clk`` cycles of ``rst_n`` falling and only
  then, no credit pulse comes while ``rdy`` is low, the credits never exceed
  keys taken plus 8, and after each reset the 8 initial credits come on 8
  consecutive cycles within 16 cycles of ``rdy``.
* Outside its data phase the slave keeps ``ahb_hreadyout`` high and
  ``ahb_hresp`` low. ERROR takes two cycles (``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high). No transfer waits 400 ``hclk`` cycles.
* Each run ends with a drain: every outstanding key returns within a bound,
  no result follows for 64 cycles, and each port holds its 8 credits.
* A watchdog stops a run at 400,000 ``clk`` cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - what it does
     - covers
     - figures
   * - ``workload``
     - Reads ID. Sends ``workload_lat`` one key at a time; IPv4 latency is the
       worst key, the pass is the difference between the two latencies that
       occur, and every latency must be the first pass plus whole passes (the
       bench table gives the same two numbers). Then ``workload_v4`` on both
       ports and ``workload_v6`` on port 0 at full rate, counting results over
       4,000 cycles after 400 cycles of warm-up. The power workload.
     - interface, ID; specification, latency and throughput
     - ``lanes``, ``v4_latency_cycles``, ``pass_cycles``,
       ``v4_per_kcycle``, ``v6_per_kcycle``, ``busy_from_ns``,
       ``busy_to_ns``
   * - ``hostroutes``
     - ``hostroutes`` one key at a time: IPv4 within 60 cycles and 2 passes,
       IPv6 within 4 passes (passes from the bench table's first pass and
       pass); then the same keys at their gaps.
     - R1
     - ``hostroutes_v4_latency_cycles``
   * - ``sametable``
     - ``sametable`` on both ports at full rate; fails below 499 results per
       1,000 cycles a lane (1,996 with 4 lanes).
     - R2
     - ``sametable_v4_per_kcycle``
   * - ``contended``
     - ``contended`` at its gaps and ports. Passes of a key are
       1 + (latency - first pass) / pass, rounded. No lifetime error.
     - R2
     - ``worst_passes``
   * - ``fence``
     - The three phases of the fence case: ``keys.hex`` with ``cfg2.hex``
       under traffic, then FENCE, which must read busy in the next transfer.
       When FENCE_BUSY reads 0, every key sent 20 cycles or more before the
       FENCE write completed must have returned. From then on only the new
       result is accepted, and ``cfg3.hex`` and ``keys2.hex`` follow at once.
     - R3, R6; specification, Fence
     - none
   * - ``reset_core``
     - 26 core resets of 16 cycles in mid-traffic, with node writes in
       progress, then one with both resets together (below).
     - R4; interface, Resets
     - none
   * - ``reset_fabric``
     - 26 fabric resets of 8 ``hclk`` cycles in mid-traffic, then one with
       both resets together while a fence is outstanding (below).
     - R4; interface, Resets
     - none
   * - ``edges``
     - ``edges`` at its gaps. Then 512 random node words at level 1 of the
       bench table, in batches of 16 with one key each, checked against the
       step at a node computed by the testbench: random maps, leaf bases near
       0 and 0x3FF8, child bases near 0x7FF, end nodes, bad parity, the valid
       bit clear and spare bits set. A walk that moves on finds a terminal
       node written for it at level 2.
     - R5; specification, Step at a node
     - none
   * - ``errors``
     - ``errors`` at its gaps: table select, family, parity, unallocated and
       depth. Then the lifetime error: with ``clk`` slowed to 20 ns,
       back-to-back NODE_HI writes to one node keep the queue full, so the
       node's bank is taken by a config write in every cycle. A walk that
       needs it must give the lifetime error after exactly the first pass and
       32 more passes, and the node must read back once the writes stop.
     - interface, error causes; specification, Bank arbitration
     - none
   * - ``solo``
     - ``solo`` on both ports at full rate; no lifetime error.
     - R2; specification, PASS_SOLO
     - ``solo_worst_passes``
   * - ``credits``
     - Both ports at full rate must take at least 3,900 keys in 2,000 cycles,
       and port 0 alone 990 in 1,000, with every credit checked. Two core
       resets in mid-traffic, with a key sent in the first cycle after each
       (dropped, no result and no credit), then traffic again.
     - interface, Key ports
     - none
   * - ``ahb``
     - ID, VERSION and STATUS, single and as a burst. ERROR for reads of
       ROOT, NODE_LO, NODE_HI, FENCE and unmapped addresses, writes to ID,
       VERSION, STATUS and unmapped addresses, every ``ahb_hsize`` but 2 and
       every misaligned address, with no effect. IDLE and BUSY complete at
       once with OKAY and do nothing. Transfers to the other slave do nothing
       here, and its wait states hold our address phase. Node and root writes
       are seen by a lookup 40 cycles after they complete. A high word alone
       reuses the held low word. FENCE reads busy at once and clears. With
       ``clk`` slowed to 20 ns, back-to-back NODE_HI writes fill the queue and
       wait, a NODE_LO write does not wait, the fourth of four FENCE writes
       gets ERROR, and the last node write wins.
     - interface, AHB-Lite slave and Fence
     - none

Reset runs
----------

Each reset is asserted alone at its minimum length (``rst_n`` 16 ``clk``
cycles, ``hresetn`` 8 ``hclk`` cycles) while both ports send
``workload_v4`` keys and a background writer commits value-node words in
bursts of 4 to 12 commands. Every third command of a burst rewrites one root
entry of the case with its own value, so the queue holds a root write when the
reset arrives. Twenty resets start 0.25 ns to 11.84 ns after a node write
completes on the bus, in steps of 0.61 ns, so that they meet the command in
each cycle of its crossing. Six more start in a pause of the writer, when
every command left in the queue is old. Every run also begins with both
resets together at their minimum lengths.

After a core reset we check that:

* a key sent in the first ``clk`` cycle after ``rst_n`` rises, while
  ``rdy`` is still low, gives no result;
* the first key taken gives the table select error, and so does a key on the
  rewritten root entry once the queue runs again, so the root table was
  cleared and no root write came back with the queue;
* STATUS, read back to back from the assertion, shows CORE_RESET within 10
  ``hclk`` cycles (8 and the read's own), never again once it has cleared,
  and FENCE_BUSY 0 while it is set;
* a root write between two reads that show CORE_RESET gets ERROR, and no
  root write waits more than 2 cycles instead of being refused; the bench
  root entry is cleared afterwards unless a root write was taken after the
  clear;
* the roots reload, a new FENCE clears, and the case's keys match again.

After a fabric reset we check that ID reads correctly in the first ``hclk``
cycle after ``hresetn`` rises, that a high word written alone commits with a
low word of 0, that STATUS reads 0 (outstanding fences are forgotten), that a
new FENCE clears, and that no key is lost (``rdy`` stays high and every key
returns).

After every reset the three value nodes are read by lookups. The writes that
completed more than 45 ``clk`` cycles before the reset, and those after it,
must have been applied; of those between, the reset may have lost a run at
the end. Some such run must leave exactly the words that the nodes hold. A
refused write, a stale or repeated command, or a word made of two writes
leaves a state that no run gives. The resets with both together check both
lists.

Results
-------

Measured with Verilator 5.046 on the current RTL, with ``+period_ns=0.8889``.
The twelve runs take 2.8 s together (build excluded).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
     - ``clk`` cycles
   * - ``workload``
     - pass
     - ``lanes`` 4, ``v4_latency_cycles`` 43, ``pass_cycles`` 23,
       ``v4_per_kcycle`` 2000, ``v6_per_kcycle`` 1000
     - 12,330
   * - ``hostroutes``
     - pass
     - ``hostroutes_v4_latency_cycles`` 43
     - 13,133
   * - ``sametable``
     - pass
     - ``sametable_v4_per_kcycle`` 2000
     - 4,798
   * - ``contended``
     - pass
     - ``worst_passes`` 10
     - 13,852
   * - ``fence``
     - pass
     -
     - 8,028
   * - ``reset_core``
     - pass
     -
     - 12,997
   * - ``reset_fabric``
     - pass
     -
     - 11,890
   * - ``edges``
     - pass
     -
     - 7,220
   * - ``errors``
     - pass
     -
     - 2,130
   * - ``solo``
     - pass
     - ``solo_worst_passes`` 26
     - 3,213
   * - ``credits``
     - pass
     -
     - 5,107
   * - ``ahb``
     - pass
     -
     - 1,387

To check the testbench itself, we built twelve copies of the RTL with one
fault each (the read pointer not cleared by a fabric flush, the write pointer
not cleared by a core flush, writes taken during core reset, no wait state
with the queue full, the low word kept over a fabric reset, ``ahb_hready``
ignored, nine initial credits, no fence limit, a one-cycle ERROR, a fence
that does not drain, and two faults in the stage's leaf sums). Each was caught
by the run named for it.

We also ran all twelve runs from random start states (Verilator
``--x-initial unique`` with ``+verilator+rand+reset+2``, seeds 1, 2, 3, 6, 11
and 12, and all ones with ``+verilator+rand+reset+1``), with the RTL's
assertions off. Seed 6 and all ones fail ``fence``, ``reset_fabric`` and
``ahb``: a FENCE never clears, or is refused. The core side of the queue's
reset handshake can start in its CLEARED phase, from which a core reset does
not pass through WAIT_ACK, so the fence counts in the top are never cleared
and keep their power-up values. This is open.
