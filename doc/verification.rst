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
  the tag in the vector file is not sent. A test may also send a key in a
  given ``clk`` cycle; a key that cannot go in that cycle is an error.

Lane steering
  A new key takes the lowest lane that has no reissued walk at its FIFO head,
  port 0 first when both ports' keys arrive together (specification,
  Arbiter). Two chain walks of the bench table sent together take lanes 0 and
  1 and are reissued there one pass later, so two keys sent in that cycle take
  lanes 2 and 3, and two keys sent one cycle later take lanes 0 and 1. The
  testbench uses this to put a key on a chosen lane; the result lane shows
  the walk's lane, and a key that comes back on another lane is an error.

Scoreboard
  Every result is checked by tag against the expected leaf and status of its
  key, or the alternative where the vector allows it. The status must match
  the leaf (miss, hit or error cause). The latency of a key runs from the
  cycle in which ``keyN_vld`` is high to the cycle in which ``resN_vld`` is
  high. Keys sent by the tests below in a set cycle also state the lane and
  the exact latency that the specification gives them.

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

Trunk table
  Sixteen nodes in each stage from a multiple of 8, so node n of a stage is
  in bank n mod 8 and nodes n and n + 8 are two rows of one bank. Node 0 of
  each stage has all 16 children, at the next stage's 16 nodes, and stage 3's
  node 0 leads back to stage 0's; nodes 1 to 15 end the walk with a leaf of
  their own. A key can so read any row of any bank at a chosen level, and an
  IPv6 key of zeros walks node 0 at every level, four passes, to the depth
  error at level 15. It has an IPv4 and an IPv6 root entry on table selects
  that the loaded case does not use.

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
* Then two fences, one after the other, with no walk in flight: each must
  read FENCE_BUSY 0 within 100 ns of its write (40 ``clk`` cycles to reach
  the front end, no old walk to wait for, and up to 8 ``hclk`` cycles to
  show). This needs the in-flight counts of both epochs back at zero.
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
       1 + (latency - first pass) / pass, rounded. No lifetime error. Then
       bank order on the trunk table, in every bank of every stage: a lookup
       alone on lane 0 makes lane 0 the bank's last winner, then lanes 0 and
       1 ask the bank for two rows in the same cycle, and lane 1 must win
       (lane 0 at stage 0 bank 0, where the pair's own first pass makes lane
       1 the last winner); and at stages 1 to 3, lanes 0 and 1 in their
       second pass ask for one row and lanes 2 and 3 in their first pass for
       the other, after a lookup alone on lane 0, and lane 1 must win with
       lane 0 served by its read. Every key states its lane and its exact
       latency (one more pass for a loser). Then every slot of the four
       lanes is filled with IPv6 walks of four passes, and a key on each port
       waits at its buffer head: it must be issued after exactly 32 cycles
       (AGE_NEW), port 0's on lane 0 and port 1's on lane 1. Then the
       admission sweep: for n from 1 to 23 (one pass), chain walks sent in
       pairs for n cycles take lanes 0 and 1, and first-pass misses sent one
       pass later beside their reissues take lanes 2 and 3, so each lane
       holds n walks at once. Each key states its lane and exact latency, and
       after each n a probe on each lane must take the lane that the lane
       steering gives it, since only 64 walks close a lane. Last, 47 freezes
       with ``clk`` at 5 ns: port 0 fills every slot of lane 0 with walks
       starved of value node 0's bank by back-to-back NODE_HI writes. After 8
       passes they are issued solo, so every cycle is solo until the writes
       stop and a walk finds its node. When the freeze ends, a chain walk held
       on lane 1 has waited 32 cycles or more, one held on lane 2 has waited
       16 to 31, lane 3 is empty and a first-pass miss on each port has waited
       32 cycles or more at its buffer head. In the first cycle after the
       freeze port 0's key must take lane 0 and port 1's lane 2, and lane 1
       must issue its aged reissue, all with exact latencies. Lane 2's held
       walk follows one cycle later. The end of each freeze is found from the
       starved walks' latencies and must lie 35 to 50 cycles after its first
       solo cycle. The freezes are 305 cycles apart, so lane 2's hold covers
       every offset of a 1,024-cycle span of the front end's cycle count, and
       the run fails if one is left out.
     - R2; specification, Bank arbitration, Arbiter and Reissue FIFOs
     - ``worst_passes``
   * - ``fence``
     - The three phases of the fence case: ``keys.hex`` with ``cfg2.hex``
       under traffic, then FENCE, which must read busy in the next transfer.
       When FENCE_BUSY reads 0, every key sent 20 cycles or more before the
       FENCE write completed must have returned. From then on only the new
       result is accepted, and ``cfg3.hex`` and ``keys2.hex`` follow at once.
       Then 24 groups of two or three fences written back to back or one or
       two ``hclk`` cycles apart, so that fences reach the front end while
       the one before is waiting, flipping or completing; each group must
       clear.
     - R3, R6; specification, Fence
     - none
   * - ``reset_core``
     - 26 core resets of 16 cycles in mid-traffic, with node writes in
       progress, then one with both resets together (below).
     - R4; interface, Resets
     - none
   * - ``reset_fabric``
     - 26 fabric resets of 8 ``hclk`` cycles in mid-traffic, then one with
       both resets together while a fence is outstanding (below). Then a
       fabric reset while a fence waits for eight IPv6 walks of four passes
       on the trunk table, so that the fence completes after the queue runs
       again: STATUS reads 0 after the reset and after the walks have
       returned, and the next fence is taken and clears.
     - R4; interface, Resets
     - none
   * - ``edges``
     - ``edges`` at its gaps, then every key of ``edges`` once on each of
       the four lanes. Then node words at levels 1, 2 and 3 in turn, in
       batches of 16 with one key each, four keys at a time on the four
       lanes, checked against the step at a node computed by the testbench:
       24 batches of fixed bitmap patterns (full, alternating and run-length
       maps, half of them end nodes), whose nodes meet every lane and many
       nibbles, then 32 batches (512 words) of random words: random maps,
       half of them dense, leaf bases near 0 and 0x3FF8, child bases near
       0x7FF, end nodes, bad parity, the valid bit clear and spare bits set.
       A walk that moves on finds a terminal node written for it at the
       next level.
     - R5; specification, Step at a node
     - none
   * - ``errors``
     - ``errors`` at its gaps: table select, family, parity, unallocated and
       depth; then every key of ``errors`` once on each of the four lanes.
       Then the lifetime error: with ``clk`` slowed to 20 ns, back-to-back
       NODE_HI writes to one node keep the queue full, so the node's bank is
       taken by a config write in every cycle. A walk that needs it must give
       the lifetime error after exactly the first pass and 32 more passes,
       and the node must read back once the writes stop. Then four such
       walks, one on each lane, all issued in the same cycle: after 8 passes
       each is issued solo, round-robin from the lane after the last solo
       grant (lane 0), so lane 1 goes first, lane 0 one cycle later and lanes
       2 and 3 (one pass younger, held by those two solo cycles) after them.
       Their latencies must be the lifetime latency plus 1, 0, 2 and 3
       cycles, on lanes 0 to 3.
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
       (dropped, no result and no credit), then traffic again. Then ``mixed``
       at full rate: port 0 alternates IPv6 and IPv4 keys and port 1 sends
       IPv4 keys, more passes than the four lanes give, so keys wait at their
       buffer heads behind keys of the other family.
     - interface, Key ports
     - none
   * - ``ahb``
     - ID, VERSION and STATUS, single and as a burst. ERROR for reads of
       ROOT, NODE_LO, NODE_HI, FENCE and unmapped addresses, writes to ID,
       VERSION, STATUS and unmapped addresses, every ``ahb_hsize`` but 2 and
       every misaligned address, with no effect. IDLE and BUSY complete at
       once with OKAY and do nothing. Transfers to the other slave do nothing
       here, and its wait states hold the top's address phase. Node and root
       writes are seen by a lookup 40 cycles after they complete. A high word
       alone reuses the held low word. FENCE reads busy at once and clears.
       With ``clk`` slowed to 20 ns, back-to-back NODE_HI writes fill the
       queue and wait, a NODE_LO write does not wait, the fourth of four FENCE
       writes gets ERROR, and the last node write wins.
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

After a core reset the bench checks that:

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

After a fabric reset the bench checks that ID reads correctly in the first
``hclk`` cycle after ``hresetn`` rises, that a high word written alone commits
with a low word of 0, that STATUS reads 0 (outstanding fences are forgotten),
that a new FENCE clears, and that no key is lost (``rdy`` stays high and every
key returns).

After every reset the three value nodes are read by lookups. The writes that
completed more than 45 ``clk`` cycles before the reset, and those after it,
must have been applied; of those between, the reset may have lost a run at
the end. Some such run must leave exactly the words that the nodes hold. A
refused write, a stale or repeated command, or a word made of two writes
leaves a state that no run gives. The resets with both together check both
lists.

A second bench of the top
-------------------------

``tb/extra/lpm_top_reset_tb.sv`` runs the whole top beside the main bench,
with the same AHB master, and gives the master its own reset: the port's
``hresetn`` one ``hclk`` period earlier, as a reset tree with that skew
gives it. The master's first transfer after a fabric reset is then sampled
by the slave at the edge at which its reset synchroniser has yet to
release, which is the slave's state when its synchroniser takes a release
one edge late; an RTL simulation of the synchroniser alone cannot give that
state. At every ``hclk`` edge at which the port's ``hresetn`` is low,
``ahb_hreadyout`` must be high. Two runs:

* ``late_release``: a FENCE write as the first transfer after the release,
  then a STATUS read: the write gets OKAY after wait states, and FENCE_BUSY
  reads 1 behind it;
* ``reset_in_wait``: the same first transfer, with the port's ``hresetn``
  falling again 1.7 ns into its held data phase; after that reset, an ID
  read, a FENCE write and a STATUS read as above.

The bench is sign-off's ``[[extra_bench]]`` of ``lpm_top``, so it counts for
mutants and coverage, but not at a release. It fails on copies of the slave
with ``address_taken && hresetn_port`` stuck at 0 (``late_release``:
FENCE_BUSY reads 0 behind a fence that got OKAY) and with ``hresetn_port``
stuck at 1, and on the slave before ``ahb_hreadyout`` took the port's reset
(``reset_in_wait``: ``ahb_hreadyout`` 0 at an edge in reset); it passes on
the RTL (run hreadyout-1, ``extra_bench_copies.txt``, Verilator as
sign-off builds the bench).

Results
-------

Measured with Verilator 5.046 on the current RTL, with ``+period_ns=0.8889``,
in the bench step of sign-off run e5 (below). The twelve runs took 4.5 s
together there (build excluded, ``contended`` 0.8 s), on a machine shared
with other work, against the design's limit of 30 s.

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
     - 12,396
   * - ``hostroutes``
     - pass
     - ``hostroutes_v4_latency_cycles`` 43
     - 13,201
   * - ``sametable``
     - pass
     - ``sametable_v4_per_kcycle`` 2000
     - 4,865
   * - ``contended``
     - pass
     - ``worst_passes`` 10
     - 36,517
   * - ``fence``
     - pass
     -
     - 8,981
   * - ``reset_core``
     - pass
     -
     - 13,063
   * - ``reset_fabric``
     - pass
     -
     - 12,697
   * - ``edges``
     - pass
     -
     - 26,571
   * - ``errors``
     - pass
     -
     - 8,826
   * - ``solo``
     - pass
     - ``solo_worst_passes`` 26
     - 3,280
   * - ``credits``
     - pass
     -
     - 7,118
   * - ``ahb``
     - pass
     -
     - 1,447

To check the testbench itself, twelve copies of the RTL were built with one
fault each (the read pointer not cleared by a fabric flush, the write pointer
not cleared by a core flush, writes taken during core reset, no wait state
with the queue full, the low word kept over a fabric reset, ``ahb_hready``
ignored, nine initial credits, no fence limit, a one-cycle ERROR, a fence
that does not drain, and two faults in the stage's leaf sums). Each was caught
by the run named for it.

All twelve runs were also run from random start states (Verilator
``--x-initial unique`` with ``+verilator+rand+reset+2``, seeds 1, 2, 3, 6, 11
and 12, and all ones with ``+verilator+rand+reset+1``), with the RTL's
assertions off (``+verilator+noassert``). All pass on the current RTL.

The front end's assertions check their condition three cycles after each
attempt starts, and a low reset disables the attempt. From a random or
all-ones start the registered reset reaches them only in the second cycle,
and an assertion checked at once fired at time 0 in every ``gatesim`` run of
the stage's first sign-off run (stage-route-1), where the bench simulates the
front end's RTL beside the stage's netlist. The first three cycles after
each reset are therefore not checked.

Mutants and coverage
--------------------

The sign-off's ``mutants`` and ``coverage`` checks run the twelve runs on
``lpm_top`` and on the two partitions where they stand in it
(``signoff run signoff/<level>.toml --only design,bench,coverage,mutants``).
The bars are 26 of 30 mutants over all modules, 14 of 20 in control logic,
and 90% of lines and branches. The figures below are from sign-off run e5,
one such run a level on the current RTL and bench. Run e5-base, the
``mutants`` check (with ``design`` and ``bench``) on ``lpm_top`` and
``lpm_fe`` with the bench before the admission sweep and the held reissue
freezes, gave 27 of 30 and 17 of 20 on ``lpm_top`` and 27 of 30 and 16 of
20 on ``lpm_fe``, the figures recorded here before. ``lpm_stage`` was not
run in e5-base.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``lpm_top``
     - 28 of 30
     - 17 of 20
     - 100% (687)
     - 100% (267)
   * - ``lpm_fe``
     - 29 of 30
     - 16 of 20
     - 100% (282)
     - 100% (128)
   * - ``lpm_stage``
     - 30 of 30
     - 20 of 20
     - 100% (251)
     - 100% (51)

The top's RTL has changed since run e5 (the reset mends and
``ahb_hreadyout`` in reset), and the draw follows each expression's text.
In run hreadyout-1 the top's sign-off, with the second bench of the top,
caught 28 of 30 over all modules and 18 of 20 in control logic (17 of 20,
85.0%, by the main bench alone, which is what binds at a release), lines
and branches 100%. Of the drawn control mutants, the slave's
``address_taken && hresetn_port`` stuck at 0 is caught only by the second
bench's ``late_release``. The survivors of that sign-off are those of run e5 below
(``lpm_fe_fifo`` bit 102, ``read_running``, the held fence's wait counter,
and ``lpm_fe_side``'s return register loaded with its valid bit taken as
1).

The lane sweeps, the pattern batches, the bank order and key age tests, the
four-lane lifetime test, the forgotten fence, the ``mixed`` phase and the
fences at the end of every run were added for the survivors of an earlier
bench. Before the sign-off runs, each was tried on a copy of the RTL with the
survivor's fault written in by hand (16 faults); each copy failed the run
that the test is in, and the RTL as it is passes every run.

The admission sweep and the held reissue freezes of ``contended`` were added
for three survivors of run e5-base, and run e5 catches all three with
``contended``:

* ``lpm_fe_fifo`` (lane 2's reissues aged after 16 cycles) and ``lpm_fe``
  (bit 10 of the write-cycle stamp stuck at 1, so the count steps by 1,025
  once every 1,024 cycles and a walk written before the step looks aged
  after it). A reissue's age matters only against an aged key, and only
  once the reissue has waited at the head. Only solo cycles hold reissues
  for long, which is why the freezes are built from starved solo walks. The
  stamp fault shows only in the freeze whose lane 2 hold contains a step.
* ``lpm_fe_arb`` (bit 3 of lane 1's admission count cleared before the drop
  is subtracted). It was taken before for a count that reads 8 low from 8
  walks up. In fact the count loses 8 whenever an issue or a drop would
  leave bit 3 set, so it no longer returns to 0 when lane 1 empties: it
  rests at a multiple of 16, 16 lower after each time the lane held 8 to 15
  walks at once. Resting at 64, it closes lane 1 to new keys with no walk
  on it, and the sweep finds this. The limit itself cannot be seen at the
  ports with the specification's ``AGE_RE`` of 32: a lane of 64 walks has
  at least 41 of them in its FIFO, so its head has waited 32 cycles or more
  and the lane is closed to every key anyway.

The three faults are kept as patches in ``tests/mutants``, each with the run
that must catch it. ``make check-mutant-tests`` copies the RTL, the bench and
its data to ``build/mutant_tests``, builds the bench there as the sign-off's
bench step builds it, and fails unless the named run passes on the clean
copy and fails on each patched copy. The patched copies run with the RTL's
assertions off, as the sign-off's mutants do. ``contended`` also passes from
the random and all-ones start states listed above.

These survivors of run e5 stand. The first group changes nothing at the
ports under any input:

* ``lpm_fe_arb`` (bit 87 of a port 0 record into lane 1 cleared) and
  ``lpm_fe_fifo`` (bit 102 of the bypass entry cleared): bits 47 and 62 of
  the key. Key bits 63:0 are carried round the ring but never read, and no
  port returns them.
* ``lpm_fe_side`` (the return register's valid bit stuck at 1 in ``slot``,
  or in the register itself, lanes 1 and 3): the ring never stalls and is
  reset with the front end, so every return that has a side-table entry has
  its valid bit set; the valid bit adds nothing to ``slot``.
* ``lpm_fe_side`` (the return register loaded when its slot is empty) and
  ``lpm_fe_arb`` (the lane-out register loaded when no lane is selected):
  only the data of empty slots changes, which the FIFO and the stages do not
  take.
* ``lpm_cdc_fifo`` (the read pointer advanced by a pop while ``rst_n`` is
  low): the pop in the first cycle of a core reset is lost with the queue,
  and the handshake clears the pointer before the queue runs again.

The second group changes the ports only within the specification's freedom
or by timing that no port shows to the cycle:

* ``lpm_cdc_fifo`` (``read_running`` without its phase and flush terms): the
  core side may take one more command in the first cycle that it sees a
  fabric flush. That is at most one ``hclk`` cycle and three ``clk`` cycles
  after ``hresetn`` falls, where the interface allows the command to apply.
* ``lpm_fe_fence`` (the held fence's wait counter running on at 0, or
  counting wrongly): a held fence flips the epoch up to 3 cycles later than
  the specification's rule gives (Fence). The fence then waits also for
  walks that read their root entry in those cycles. Nothing at the
  ports shows the completion of a fence to the cycle; STATUS shows it
  through two synchronisers, up to 8 ``hclk`` cycles later.
