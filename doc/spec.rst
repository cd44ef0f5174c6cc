Aoudad-LPM specification
========================

Aoudad-LPM is the longest-prefix-match lookup coprocessor of one packet-engine
cluster of a router NPU. It holds the cluster's VRF tables as tree-bitmap
tries with a 4-bit stride, takes keys on two credit ports at its west edge,
walks them through four stage partitions on a ring, and returns each result,
by tag, on one of four result lanes at its east edge. Software writes the
tables over a 32-bit AHB-Lite slave on the fabric clock.

The ports and registers are given in the Aoudad-LPM interface document. This
document gives the behaviour behind them, the pipeline and its latencies, and
the budgets of the implementation.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4
     - walk lanes; ring and return bus width is 168 x ``LANES``
   * - ``STAGE_CYCLES``
     - 3
     - ring-in register to ring-out register in a stage
   * - ``RING_CYCLES``
     - 21
     - front-end lane-out register to front-end return register
   * - ``AGE_NEW``
     - 32
     - cycles a new key waits at the head of its buffer before it wins over
       reissued walks
   * - ``AGE_RE``
     - 32
     - cycles a reissued walk waits in its FIFO before it wins over new keys
   * - ``PASS_SOLO``
     - 8
     - passes after which a walk is issued with the other lanes empty
   * - ``PASS_LIMIT``
     - 32
     - passes after which a walk ends with the lifetime error

Tables
------

A table is a trie of nodes, each covering 4 bits of the key. The node at
level L covers key bits 127-4L down to 124-4L, called its nibble. IPv4 keys
use levels 0 to 7 (key bits 127:96) and IPv6 keys levels 0 to 15 (key bits
127:64). Level L is stored in stage L mod 4, so one pass around the ring
visits four levels. A node is named by 11 bits, ``{row[7:0], bank[2:0]}``,
within its stage; node 0x7FF is never allocated.

Node word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``ext_map``
     - bit n set: the nibble value n has a child (at an end node: a
       full-length prefix)
   * - 30:16
     - ``int_map``
     - prefixes of length 0 to 3 inside the node; the prefix of length j and
       value v (its top j bits) is bit 2^j - 1 + v
   * - 41:31
     - ``child_base``
     - node of the first child, in the next level's stage
   * - 55:42
     - ``leaf_base``
     - leaf index of the node's first prefix
   * - 56
     - ``end_node``
     - the node is at the last level of its family
   * - 57
     - ``valid``
     - the node is allocated
   * - 62:58
     - spare
     - written as 0, ignored
   * - 63
     - ``parity``
     - even parity: the XOR of all 64 bits is 0

Leaves are numbered in the order of the node's bitmap bits: first the set bits
of ``int_map`` from bit 0 upwards, then, at an end node, the set bits of
``ext_map`` from bit 0 upwards. Children are numbered likewise in the order of
``ext_map``. Leaf 0 and leaves 0x3FF8 to 0x3FFF are never allocated.

End nodes
~~~~~~~~~

Levels 7 and 15 are end levels, and software sets ``end_node`` on every node
there. At an end node, ``ext_map`` marks the 16 full-length prefixes (/32 for
IPv4, /64 for IPv6) instead of children, so host routes need no further
level. A node at another level may also be marked as an end node; it then has
no children.

Root table
~~~~~~~~~~

16 entries in the front end, selected by the key's table select. Each entry
holds a valid bit, the address family (0 IPv4, 1 IPv6), the root node (in
stage 0) and the default leaf (0 for none).

The walk
--------

Admission
~~~~~~~~~

When a key is taken from its ingress buffer, its root entry is read:

* If the entry is not valid, the walk is issued done, with the table select
  error.
* Otherwise, if the key's family is not 0 or 1, or differs from the entry's,
  it is issued done with the address family error.
* Otherwise it is issued with level 0, node = the root node and leaf = the
  default leaf. A root node of 0x7FF gives a walk that is done at once with
  the default leaf.

A walk issued done travels the ring once and gives its result like any other.

Lane record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 167:40
     - ``key``
     - the key as received
   * - 39:30
     - ``tag``
     - returned with the result
   * - 29
     - ``vld``
     - the slot holds a walk
   * - 28:25
     - ``lvl``
     - next trie level
   * - 24:14
     - ``node``
     - next node, in stage ``lvl`` mod 4; 0x7FF: the walk is done
   * - 13:0
     - ``leaf``
     - best match so far; 0 none; 0x3FF8 + cause: error

Step at a node
~~~~~~~~~~~~~~

A stage serves every lane whose record has ``vld`` set, ``node`` not 0x7FF and
``lvl`` mod 4 equal to its ``stage_id``, and that wins its bank (below). With
w the node word read, n the nibble of level ``lvl`` and L = ``lvl``:

1. If the word's parity fails, the walk ends with the parity error.
2. Otherwise, if ``valid`` is clear, it ends with the unallocated error.
3. The longest matching internal prefix is the largest j in 3..0 for which
   ``int_map`` bit 2^j - 1 + (n >> (4 - j)) is set. If there is one, at index
   i, the internal match is ``leaf_base`` + popcount(``int_map`` bits below
   i).
4. At an end node: if ``ext_map`` bit n is set, the leaf becomes
   ``leaf_base`` + popcount(``int_map``) + popcount(``ext_map`` bits below
   n); otherwise, if there is an internal match, the leaf becomes that match.
   The walk ends.
5. At another node: if there is an internal match, the leaf becomes that
   match. If ``ext_map`` bit n is set, the walk moves to node ``child_base``
   + popcount(``ext_map`` bits below n) at level L + 1, unless L is 15, where
   it ends with the depth error. Otherwise the walk ends.

A sum that carries out of its width (11 bits for a node, 14 for a leaf), a
child sum equal to 0x7FF, and a leaf sum equal to 0 or at least 0x3FF8 end
the walk with the pointer error. Only the sums that the step takes are
checked: the child sum when the walk moves to the child, the internal match
when it becomes the leaf, and the end-node sum on an external hit. A node
with no prefixes may therefore have a ``leaf_base`` of 0. The errors are
taken in the order parity, unallocated, pointer, depth, so at level 15 a
pointer error in the internal match wins over the depth error. An error sets
``node`` to 0x7FF and ``leaf`` to 0x3FF8 + cause, and has priority over the
rest of the step. A walk that ends sets ``node`` to 0x7FF and keeps ``lvl``.

At an end node above the end level, ``ext_map`` bit n stands for the prefix
of length 4L + 4 that ends in nibble n. Key bits below the family's width
(95:0 for IPv4, 63:0 for IPv6) are never read. The spare bits are ignored by
the walk but count in the parity, so software must compute parity over the
word exactly as it writes it.

Node memory is not cleared by any reset, and its contents after power-up are
undefined: software writes every node that a walk can reach before it makes a
root entry valid. A default leaf or a leaf base is never set so that a
result falls on a reserved code; such a result reads as an error.

The front end also ends with the depth error an IPv4 walk that returns not
done at level 8 or above, and with the lifetime error a walk that returns not
done after its 32nd pass. Such a walk is issued once more, done, and gives
its result at the end of that pass.

Bank arbitration
~~~~~~~~~~~~~~~~

Each stage has 8 banks of 256 words; a node's bank is its low three bits.
In each cycle, for each bank:

1. A config node write to the bank wins, and every lane that asks for the
   bank loses.
2. Otherwise, the lanes that ask for the bank are served round-robin by bank:
   the winner is the first asking lane after the bank's last winner, in lane
   order, and the last winner is updated.
3. Every lane that asks for the same row as the winner is served by the same
   read, so walks that share a node never conflict.

A lane that loses keeps ``lvl``, ``node`` and ``leaf`` and passes through
unchanged; it retries on its next pass. After reset the last winner of every
bank is lane ``LANES`` - 1, so lane 0 comes first. The last winner changes
only when a lane wins, not when a config write takes the bank, and a lane
served by a merged read does not count as a winner.

A node write that is on the config bus at a stage's pins in cycle c is in the
bank from cycle c + 2; a lane in the ring-in register in cycle c + 1 that asks
for the same bank loses it.

Results
~~~~~~~

At the east end, every record leaving stage 3 with ``vld`` set and ``node``
0x7FF gives a result on the result lane of its own lane number, one cycle
later. The record also returns to the front end, which drops it. Records not
done are reissued by the front end. A walk gives exactly one result.

Status: leaf 0 is a miss, leaf 0x3FF8 + c is error c, any other leaf is a hit.

Front end
---------

Key ports
~~~~~~~~~

Each port registers its inputs at the west edge (the key input register) and
writes accepted keys into its 8-entry ingress buffer. The head of the buffer
is its candidate register: the root entry is read and the epoch sampled when
a key becomes the head, and the head is what the arbiter issues. A key's
credit returns the cycle after it is issued. ``keyN_rdy`` falls 2 cycles after
the front end's ``rst_n`` pin falls and rises 2 cycles after it rises; the 8
initial credits follow on the next 8 cycles, and credits for keys issued
meanwhile follow directly after them.

Arbiter
~~~~~~~

In each cycle the arbiter fills up to ``LANES`` lanes. Lane l takes either the
head of its reissue FIFO or a new key from the head of one of the two ingress
buffers (at most one key a port a cycle). The order of preference for lane l
is:

1. a reissued walk that has waited ``AGE_RE`` cycles or more;
2. a new key that has waited ``AGE_NEW`` cycles or more at its buffer head;
3. a reissued walk;
4. a new key.

New keys are given to lanes in order of port (the port whose key has waited
strictly longer at its head first, port 0 on a tie): the first port takes the
lowest open lane, the second the lowest open lane left. A lane is open to an
aged key unless its FIFO head is aged, and to a young key only if it has no
FIFO head. A new key's age counts from when it becomes the head; a reissued
walk's age counts from its FIFO write, so a bypassed walk is issued at age 1.

Admission: a new key is given to lane l only if the occupancy of reissue FIFO
l plus the walks of lane l in flight (issued and not yet written back into the
FIFO or dropped) is below 64, so the FIFO never overflows.

A walk that has made ``PASS_SOLO`` passes without ending is issued with every
other lane empty in its cycle, so that only a config write can take its bank.
A solo walk at any FIFO head makes its cycle solo, ahead of aged walks and
aged keys; several are served round-robin, in lane order after the last one
served (lane 0 after reset). A walk that the front end has ended with an
error is not issued solo. When the depth and lifetime errors
apply to the same return, the depth error is taken. The front end acts on a
returning slot only where its side table holds an issued walk, so ring
contents left over from before a reset are ignored.

Latency in the front end: a key at the port reaches the lane-out register 3
cycles later, and a returning walk in the return register is issued again 2
cycles later, so the loop from lane-out to lane-out is 23 cycles.

Reissue FIFOs
~~~~~~~~~~~~~

Each lane has a 64-deep FIFO of 192-bit entries, in three 64x64
register-file macros, with the head prefetched into flops and a bypass when
empty. An entry holds the record in bits 167:0, the write-cycle stamp in bits
183:168, the pass count in bits 188:184, the family in bit 189, the epoch in
bit 190 and the solo flag in bit 191.

Walk metadata
~~~~~~~~~~~~~

The ring never stalls, so a walk issued on lane l in cycle t returns on lane l
in cycle t + ``RING_CYCLES``. A per-lane side table, a delay line of that
length, carries what the record has no room for: the family, the pass count
and the epoch. It rides in the reissue FIFO's spare bits while the walk waits.

Fence
~~~~~

The front end keeps an epoch bit and a count of walks in flight for each of
the two epochs. A walk takes the epoch current when its root entry is read,
and is counted there until it returns done. With a fence command at the front end's pins in cycle f, the epoch flips at
the end of cycle f + 4, after every earlier node write has reached its bank
(cycle f + 1 at the latest) and every earlier root write is visible (root
writes are visible 2 cycles after the command is at the pins). Walks whose
root entry was read by then belong to the old epoch. The fence completes when
the old epoch's count reaches 0, and ``fence_done`` then advances. A fence
command that arrives while another fence is pending is held. Held fences flip
the epoch one at a time, in order: each flips when the fence before it
completes, or 3 cycles after the newest held fence arrived if that is later,
and then waits for the walks of the epoch that it closes. The front end
holds up to 7 fences.

Command queue and resets
------------------------

The AHB slave writes commands into an 8-deep asynchronous FIFO with Gray
pointers, read on ``clk`` and sent to the five partitions over the config bus
through two stations in the top.

Both pointers are cleared by a four-phase handshake, whichever reset starts
it:

1. The side in reset raises its flush request and stops its own port.
2. The other side, on seeing the request, stops its port (no push or pop),
   clears its own pointer and raises its acknowledge.
3. The requesting side, on seeing the acknowledge, clears its own pointer. It
   lowers its request only after its own reset has ended and its cleared
   pointer has been sent for at least one cycle.
4. The other side, on seeing the request fall, lowers its acknowledge and
   resumes. The requesting side resumes once it sees the acknowledge fall.

A pointer therefore changes only while the other side's port is stopped, and
each side resumes only after the other's cleared pointer has passed its
synchroniser. Both requests may be raised at once; each side then acts as
both requester and acknowledger.

Reset distribution: each reset is asserted asynchronously into a two-flop
synchroniser in its domain at the top and released through it. Each partition
registers its reset input once more before using it. All other flops have
synchronous resets, and only control state is reset; datapath registers
whose slot is not valid keep their old value.

Latency
-------

Every station on the ring or the return bus counts. Cycles are counted from
the register named in the first column to the register named in the second,
uncontended.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - key at the west port
     - key input register
     - 1
   * - key input register
     - lane-out register
     - 2
   * - lane-out register
     - stage 0 ring-in register
     - 1
   * - stage k ring-in register
     - stage k ring-out register
     - 3 (``STAGE_CYCLES``)
   * - stage k ring-out register
     - stage k+1 ring-in register
     - 1
   * - stage 3 ring-out register
     - stage 3 return register (U-turn)
     - 1
   * - stage k return register
     - stage k-1 return register
     - 1
   * - stage 0 return register
     - front-end return register
     - 1
   * - front-end return register
     - lane-out register (reissue)
     - 2 (3 allowed)
   * - stage 3 ring-out register
     - result register at the east edge
     - 1

Walk pass, lane-out register to front-end return register: 1 + 4 x 3 + 3 + 5
= 21 cycles (``RING_CYCLES``), against a bound of 28. With the reissue
turn-around of 2 the loop is 23 cycles, which the bench measures as
``pass_cycles``.

IPv4 key at the west port to result at the east port, two passes: 1 + 2 + 16
+ 5 + 2 + 16 + 1 = 43 cycles, against a bound of 60. A stage that needed a
fourth cycle would make these 25 and 52.

Throughput
----------

Each lane issues one pass a cycle. With four lanes, both key ports sending a
key every cycle and no bank conflict, the coprocessor completes 2 IPv4 lookups
a cycle (two passes each); with one port sending IPv6 keys, 1 IPv6 lookup a
cycle (four passes each).

Partitions and budgets
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - contents
     - utilization target
   * - ``lpm_fe``
     - 97.632 x 135
     - key ports (145-bit input register a port), ingress buffers, root
       table, arbiter, side tables, 12 ``fakeregfile_64x64``
     - 52%
   * - ``lpm_stage``
     - 120.042 x 135
     - 8 ``fakeram_256x64``, arbiter, read muxes, 4 walkers, return
       feedthrough
     - 53%
   * - ``lpm_top``
     - die 615.600 x 150.144 (top run t5 and later)
     - AHB slave, command queue, config stations, result registers, reset
       synchronisers, in a 14 um south strip and the end margins
     - none

Every path between partitions starts and ends in a register within 15 um of
the partition edge, so each partition budgets its ports at 55% of the period
outside (489 ps of 888.9 ps), which leaves 45% inside for the register's own
setup or clock-to-output and the port buffer. The key ports carry the top's
budgets (400 ps in, 400 ps out). The return feedthrough is the exception: its
register sits at the west edge and captures ``ret_in`` from the east edge
across the stage. The outlines, macro placement and pin plan are in the
floorplan notes; the budgets and their reasons in the constraints notes.

Scan
----

One chain a clock domain a level: the front end and each stage have one
``clk`` chain; the top has a core chain (``scan_in[0]``) and a fabric chain
(``scan_in[1]``). Every flop but the four reset-synchroniser flops is on a
chain. ASAP7's scan flop has only an inverting output, so a chain inverts
once a flop. A synchroniser's first stage is always followed directly by its
second stage. Chains are stitched by location after global placement, so no
lockup latch is needed.

Modes
-----

``func``: ``clk`` 888.9 ps, ``hclk`` 2.5 ns, ``scan_en`` 0.

``shift``: ``clk`` and ``hclk`` 10 ns, ``scan_en`` 1. Every flop but the
reset synchronisers' is on a chain. Clock gates are enabled while
``scan_en`` is 1.
