Top level
=========

``lpm_top`` holds the front end and the four stages, wires the ring and the
return bus between them, and adds its own units: the AHB-Lite slave, the
command queue into the core clock, the config trunk and stations, the fence
accounting, the result registers and the two reset synchronisers. The top's
own logic is about 1,340 flops and 1,700 gates before mapping (generic yosys
cells, partitions as black boxes).

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lpm_ahb``
     - ``hclk``
     - register decode, responses, NODE_LO holding word, fence count
   * - ``lpm_cdc_fifo``
     - both
     - 8-deep command queue, Gray pointers, pointer-clearing handshake
   * - trunk, stations, fence accounting (in ``lpm_top``)
     - ``clk``
     - config bus to the five partitions
   * - ``lpm_result`` (one a lane)
     - ``clk``
     - result registers at the east edge
   * - ``lpm_reset_sync``, ``lpm_sync``
     - either
     - reset and level synchronisers

Ring wiring
-----------

The front end's ``lane_out`` drives stage 0's ``ring_in`` and each stage's
``ring_out`` drives the next one's ``ring_in``. Stage 3's ``ring_out`` also
drives its own ``ret_in`` (the U-turn in the east margin) and the four result
registers. Each stage's ``ret_out`` drives the ``ret_in`` of the stage to its
west, and stage 0's drives the front end's. ``stage_id`` is strapped 0 to 3.

Scan chains 0 and 1 are the top's own core and fabric chains. Their
``scan_out`` bits are tied low in the RTL and the flow connects them after
placement. Chains 2 to 6 pass through the front end and stages 0 to 3.

AHB slave
---------

The slave decodes the address phase into an access class and registers it
with the write flag and address bits 15:2. The registers load whenever
``ahb_hready`` is high and have no reset. Masters drive IDLE during reset, so
the registers hold IDLE by the time the reset ends, and a transfer that a
master starts in any cycle after ``hresetn`` rises is kept while the
synchroniser releases. The release can reach the synchroniser one edge after
the master has seen it; an address phase taken at an edge at which the slave
was in reset, and at the edge before it too, has its data phase held in wait
states until the slave has left reset. That register loads at every edge and
has no reset, so it may hold 1 from power-up, or from a data phase in which
``hresetn`` falls, until the next edge: the wait is therefore taken only
while the port's ``hresetn`` is high. This gate is the one place where the
unsynchronised reset reaches the slave's logic; the register's input is 0 at
every edge near a release, where masters drive IDLE, so the release needs no
timing against ``hclk`` there. While ``hresetn`` is low the slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` low at every ``hclk`` edge, the
first after power-up included, and no data phase takes effect.

The data phase is decided from the registered class and the queue state. The
first matching row applies.

.. list-table::
   :header-rows: 1

   * - condition
     - response
   * - size other than word, address not word aligned, read of a write-only or
       unmapped address, write to ID, VERSION, STATUS or an unmapped address
     - ERROR
   * - FENCE, ROOT or NODE_HI write while STATUS.CORE_RESET is 1
     - ERROR
   * - FENCE write while the queue runs and outstanding plus forgotten fences
       (below) reach 3
     - ERROR
   * - FENCE, ROOT or NODE_HI write while the queue is full, or stopped by
       the flush of a fabric reset
     - wait states, then one of the rows above or OKAY
   * - anything else
     - OKAY with no wait state

An ERROR response takes two cycles (``ahb_hreadyout`` low, then high, with
``ahb_hresp`` high in both). A transfer that has been waiting turns into an
ERROR if STATUS.CORE_RESET rises, so a core reset never holds the bus.

ROOT and NODE_HI writes and FENCE writes enter the queue as one 79-bit entry,
``{kind[1:0], index[12:0], word[63:0]}``. The index is ``{stage, node}`` for a
node write and the entry number for a root write; the word of a node write is
``{NODE_HI data, held NODE_LO word}``. The trunk expands the entry to
``cfg_addr = {kind, 0, index}`` and ``cfg_wdata = word``. The holding word is
cleared by a fabric reset only.

STATUS.CORE_RESET is the core side's flush request as seen through the
synchroniser, the fabric side's acknowledge of it, or the core side's stopped
level (below) as seen through its synchroniser. It rises within four
``hclk`` cycles of ``rst_n`` falling and falls when the fabric side resumes
after the core side has cleared its pointer. The flush that a fabric reset
starts does not set it; commands written before that flush ends get wait
states (at most 6 in the unit bench).

Command queue and its reset handshake
-------------------------------------

The queue holds eight 79-bit entries in ``hclk`` flops. The write and read
pointers are kept only in 4-bit Gray code and cross through ``lpm_sync``. The
core side pops whenever the queue is not empty, since the config bus takes a
command every cycle.

Each side has a requester (a 2-bit phase whose upper bit is the request) and
an acknowledger (a flop that follows the other side's synchronised request,
without reset). A side's port runs only when its phase is idle, the other
side's request is low and its own acknowledge is low; the fabric side's port
also waits for the core side's stopped level (below) to be low. The acknowledger holds
its pointer at 0 while it sees the request; the requester clears its pointer
once it sees the acknowledge. For a fabric reset alone:

.. list-table::
   :header-rows: 1

   * - step
     - fabric side (``hclk``)
     - core side (``clk``)
   * - 1
     - reset seen: port stops, request rises
     -
   * - 2
     -
     - request seen: popping stops, read pointer cleared, acknowledge rises
   * - 3
     - acknowledge seen: write pointer cleared
     -
   * - 4
     - reset ended and pointer cleared for a cycle or more: request falls
     -
   * - 5
     -
     - request fall seen: acknowledge falls, then popping resumes
   * - 6
     - acknowledge fall seen: port resumes
     -

A core reset runs the same sequence with the sides swapped. With both resets,
each side runs both roles, and each resumes only when its own phase is idle
and the other side's request and its own acknowledge are low. The requester
waits for the acknowledge to fall before it can raise a new request, so a
short gap between two resets is never missed. A core reset that falls while
the core side waits for the acknowledge to fall can raise no request until
then, so the core side also sends one level into ``hclk``: high from its
reset until its phase is back in idle with no reset pending. Through a
two-flop synchroniser it holds the fabric port stopped and STATUS.CORE_RESET
at 1, so CORE_RESET reads 1 within 4 ``hclk`` cycles of every fall and falls
at most 15 ``hclk`` cycles after ``rst_n`` rises. The bound is that of a second reset of
minimum length that falls as the core side starts to wait for the first
one's acknowledge to fall, each crossing taken with one slip: that
acknowledge's fall (4 ``hclk`` and 4 ``clk`` periods), a new request and its
acknowledge (4 and 5), then the request's fall and its acknowledge, the core
side's return to idle and the stopped level's crossing (7 and 6): 15
``hclk`` and 15 ``clk`` periods from the fall, 14.6 ``hclk`` cycles after the
release at 888.9 ps and 14.7 at 800 ps. A lone reset takes at most 11. A fabric reset that falls
while the fabric side waits for the acknowledge to fall needs no such level:
its own port stays stopped until its phase is idle again, the queue is empty
then, and it raises its new request once the acknowledge has fallen.

Two details keep a reset that falls on a push or pop edge from splitting a
command. The queue entry is written whatever the reset does, and only the
pointer advance is held by the reset; as the pointer moves by one Gray bit,
the core side sees either the whole entry or nothing. The binary pointers are
decoded from the Gray registers, so they cannot disagree with them.

Commands that the core side pops before it sees a fabric flush are applied:
that is up to one ``hclk`` cycle and three ``clk`` cycles after ``hresetn``
falls, plus two cycles to the partitions. Everything still queued is
discarded.

Config stations
---------------

The popped entry is registered in the trunk, then in five station registers,
one at the south edge of each partition, so all five see a command in the
same cycle, two registers after the queue. The stations hold the same value, so the
top's synthesis must mark their flops ``keep``; it uses
``setattr -set keep 1 w:station_* %ci1:+[Q] w:station_* %d`` after ``proc``.
Valid bits are reset by the core reset and the data registers load only with
a valid command.

Fence accounting
----------------

The slave counts accepted FENCE writes in a 2-bit count and compares it with
a completed count that crosses from ``clk`` in Gray code. FENCE_BUSY is the
difference being nonzero. On a fabric reset, or while the queue is stopped
for any flush, the slave sets its count to the completed count, which drops
the outstanding fences.

A fence that was popped before a fabric flush still completes in the front
end. If the slave compared directly with the front end's ``fence_done``, those
completions would count against fences written after the reset. The core
side of the top therefore keeps three counts:

* pending: fences delivered to the front end and not yet completed;
* forgotten: on a fabric flush, set to pending, then decremented by each
  completion first;
* kept: completions beyond the forgotten ones, sent to the slave.

The slave refuses a FENCE write while outstanding plus forgotten fences reach
3, so the front end never holds more than three fences. All three counts
freeze during a core reset and are cleared together with the core side's
queue pointer, while the fabric side is stopped; the front end clears its own
fence state in the same reset.

Result formatter
----------------

Each lane's record from stage 3's ``ring_out`` with ``vld`` set and ``node``
0x7FF loads the lane's result registers in the next cycle. Status is 0x0 for
leaf 0, 0x8 + ``leaf[2:0]`` for leaves 0x3FF8 to 0x3FFF and 0x1 otherwise.
``resN_vld`` is reset by the core reset, so no result leaves while the core is
in reset; the other result registers load with every done record from stage
3, also in the first cycles of a core reset, and are valid only while
``resN_vld`` is 1.

Clocks and resets
-----------------

``rst_n`` and ``hresetn`` each go through ``lpm_reset_sync``, two flops with
asynchronous assertion and synchronous release, the only asynchronous-reset
flops in the design. The synchronised core reset goes to the partitions,
which register it once more, and to the top's core units; the synchronised
fabric reset goes to the slave and the queue's write side.

Crossings, all in ``lpm_cdc_fifo`` and ``lpm_ahb``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``hclk``
     - ``clk``
     - write pointer, write request, write acknowledge
     - two-flop synchroniser
   * - ``clk``
     - ``hclk``
     - read pointer, read request, read acknowledge, kept and forgotten fence
       counts
     - two-flop synchroniser
   * - ``hclk``
     - ``clk``
     - queue entries into the trunk register
     - held stable by the write pointer's synchroniser

The handshake needs a cleared pointer to be seen no later than the request
fall that follows it by one source cycle. A side resumes one cycle after it
sees the fall, so the pointer has that cycle as well, and bounding each
crossing to one ``clk`` period, as the top's constraints do, leaves margin.
A queue entry is read at least two ``clk`` cycles after it was written.

Verification
------------

The unit benches in ``tb/unit/top`` run the top with bench models of the
front end (records from the key ports, fences that complete after a set
delay) and of the stages (one register on the ring and on the return bus).
They replace ``lpm_sync`` with a model in which each bit that changed in the
last cycle is taken one cycle late at random, so multi-bit changes arrive in
any mixture, and ``lpm_reset_sync`` with one whose first stage takes a
release at the first edge after it or one edge later, at random or as a run
sets it. ``make`` there runs the lint, the yosys parse of each unit and a
generic synthesis of the top, and both benches in Icarus.

* ``tb_queue``: ID, VERSION and STATUS reads; 20 error cases; pipelined
  error and read transfers; root and node commands in order at all five
  partitions; NODE_HI with a held word; wait states while the core clock is
  stopped and the queue is full, with NODE_LO, STATUS and ID completing at
  once meanwhile; fence busy, the three-fence limit, a fabric reset with two
  fences outstanding, and a core reset; refusals during a core reset; 400
  cycles of result traffic with a core reset inside it; return-bus and scan
  wiring.
* ``tb_reset``: fabric, core, both, and fabric then core 5.3 ns later, each
  at 24 offsets of 2.71 ns with the queue flowing and 24 offsets of 0.71 ns
  while a full queue drains (192 resets), at the minimum length at even
  offsets and longer at odd ones. It checks that no command is delivered
  twice, out of order or mixed, none that was refused, none from before a
  fabric reset later than 10 ns after it, none during a core reset; that
  commands written after the resets all arrive; that no transfer waits more
  than 64 cycles; that writes with a data-phase cycle between 8 ``hclk``
  cycles after ``rst_n`` falls and its rise are refused; and that a transfer
  in the first cycle after ``hresetn`` rises completes correctly. Then:

  * a ROOT, NODE_HI or FENCE write as the first transfer after a fabric
    reset, with the release taken at the master's edge and one edge later,
    each at six phases (36 resets): each gets OKAY and takes effect (the
    command reaches the partitions; the fence reaches them and FENCE_BUSY
    reads 1 behind it);
  * two core resets of the minimum length (the second 20 ns longer at odd
    offsets), the second falling 0 to 24 ``clk`` cycles after the first is
    released, with STATUS reads and ROOT, NODE and FENCE writes back to back:
    CORE_RESET is 1 in every ``hclk`` cycle from 4 cycles after each fall to
    its release and falls at most 15 cycles after the release; every command
    write decided from then until it falls gets ERROR; no command accepted
    before that reaches the partitions after the fall, and every one accepted
    later arrives;
  * two fabric resets, the second falling 0 to 16 ``hclk`` cycles after the
    first is released: the first write after each release is served with at
    most 8 wait states, and the common checks hold;
  * a fabric reset that falls 0 to 9 ``hclk`` cycles after a release, at
    0.3, 0.9, 1.7 and 2.2 ns into the cycle, with a ROOT, NODE_HI or FENCE
    write or an ID read as the master's first transfer and a STATUS read and
    a ROOT write behind it, the release taken at once and one edge late (320
    resets; the master shows IDLE from the fall on): a transfer in its
    address phase at the fall never takes effect, every transfer after the
    next release gets OKAY with at most 8 wait states, each command accepted
    then arrives, and FENCE_BUSY reads 1 behind a fence. The run fails
    unless some falls land in the first transfer's data phase and some with
    the slave holding it (165 and 32 of 320 with seed 1);
  * power-up with ``hresetn`` low from time 0 and the slave's hold register
    at 1, its other registers without reset drawn from the seed.

  The common checks also require ``ahb_hreadyout`` high at every ``hclk``
  edge at which ``hresetn`` is low, from the first edge on, with no
  exception.

Both benches pass with seeds 1 to 4 in Icarus and with seed 2 in Verilator.
The reset bench fails on copies of the queue in which the write side clears
its pointer on its own reset, the core side keeps popping during a fabric
flush, or a requester does not clear its pointer, on a copy of the slave
that does not refuse writes during a core reset, and on one whose hold of a
data phase does not take the port's ``hresetn`` (36 errors with seed 1). ``tb_queue`` fails on copies
without the forgotten fence count, without the fence limit, without the
result reset, and with a holding word that a fabric reset does not clear.

Four changes pass both benches, and none of them was found to be observable
in an RTL simulation: advancing the write pointer at a reset edge (the hazard
is a reset that falls inside the setup window), letting a requester lower its
request before its reset ends, resuming the fabric port without waiting for
its own acknowledge to fall (a margin cycle), and clearing the read pointer
at once on a core reset (the core reset discards those entries anyway).
