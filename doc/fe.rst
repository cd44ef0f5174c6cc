Front end microarchitecture
===========================

The front end (``lpm_fe``) takes keys on its two west ports, reads their root
entries, issues walks on the four lanes of the ring at its east edge and takes
them back from the return bus. A walk that is not done waits in its lane's
reissue FIFO and goes round again. This document describes how the partition
is built. The behaviour it implements is given in the Aoudad-LPM specification
(Front end) and its ports in the Aoudad-LPM interface (Partition ports).

Pipeline
--------

Every path is a register-to-register path inside one 888.9 ps cycle. Cycle
numbers below count from the cycle in which a signal is at the partition pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - key path
     - return path
   * - 0
     - key at ``keyN_*``
     - walk at ``ret_in``
   * - 1
     - key input register. Root entry read, candidate register written
       (bypassing the buffer when it is empty)
     - return register. Side-table entry lines up, walk dropped, ended or
       pushed (bypassing the FIFO macros when the FIFO is empty)
   * - 2
     - candidate register. Arbiter
     - FIFO head register. Arbiter
   * - 3
     - lane-out register
     - lane-out register

A new key therefore reaches ``lane_out`` 3 cycles after it is at the port,
and a returning walk is reissued 3 cycles after it is at ``ret_in`` (2
cycles after the return register). With ``RING_CYCLES`` = 21 a pass from
lane-out to lane-out is 23 cycles. The unit testbench measures both figures.

Key ports
---------

Each port (``lpm_fe_port``) registers its inputs at the west edge. A key is
taken only while ``keyN_rdy`` is high. The 8-entry ingress buffer is seven
flop entries plus the candidate register, which holds the buffer head with its
root entry already read. The root read, the family check and the epoch sample
happen in the cycle in which the candidate is written, so a walk carries the
epoch that was current when its root entry was read, however long it then
waits.

A key that leaves the candidate register owes one credit. The port keeps a
count of credits owed, which reset sets to 8, and sends one ``keyN_crd`` pulse
a cycle while the count is not zero. After reset ``keyN_rdy`` rises one cycle
after the partition's reset register, and the 8 initial pulses follow on the
next 8 cycles. A key that leaves the buffer in that window has its credit
queued behind them. The credit loop is 4 cycles (port, input register,
candidate, credit register), so 8 credits sustain one key a cycle.

The candidate keeps its wait in cycles, saturating at ``AGE_NEW``, and a
registered aged flag. A second flag records whether port 1's candidate has
waited strictly longer than port 0's. It needs no comparator, because the
order of two waiting candidates changes only when one of them is replaced.

Arbiter
-------

``lpm_fe_arb`` works only on registered inputs: the two candidates, the four
FIFO heads with their aged and solo flags, and the admission flags. For each
port it forms the set of lanes open to its key. A lane is open to an aged key
unless its head is aged, and to a young key only when its FIFO head is empty.
Lanes past the admission limit are open to no key. Both port orders are
resolved in parallel (the first port takes the lowest open lane, the second
the lowest open lane left) and the order flag picks one at the end. A lane
that is not given a key issues its head.

If any FIFO head carries the solo flag, the cycle is a solo cycle. One solo
head, chosen round-robin from the last solo lane, is issued and every other
lane is empty.

The lane-out register is written through a one-hot AND-OR mux from the two
candidates and the lane's head. The metadata of the issued walk (family,
passes, epoch) is registered beside it as stage 0 of the side table.

Admission keeps a count per lane of the walks in its FIFO or in flight. A new
issue adds one a cycle later and a drop subtracts one a cycle after the
return register. The limit test uses two registered flags (count 64, count
63) and the last cycle's new-issue bit, so it is two gates deep. The count
never exceeds 64, so the FIFO never overflows.

Side table and returns
----------------------

``lpm_fe_side`` holds, per lane, a 21-stage delay line of {valid, family,
epoch, passes} behind the lane-out stage. Its last stage is aligned with the
return register. A return is acted on only when both its ``vld`` and the
side-table valid bit are set, so stale ring contents after a reset are
ignored.

* ``vld`` and ``node`` = 0x7FF: dropped. The drop and its epoch are
  registered for the admission and fence counts.
* Not done, IPv4 family, ``lvl`` above 7: ended with the depth error and
  pushed.
* Not done, 32nd pass completed: ended with the lifetime error and pushed.
* Otherwise pushed with the pass count plus one. The solo flag is set when
  the count reaches ``PASS_SOLO`` and the walk is not being ended.

The depth error wins when both error conditions hold in the same return.

Reissue FIFO
------------

Each lane has 64 entries of 192 bits in three ``fakeregfile_64x64`` macros
(``u_rf0`` to ``u_rf2``, each through the ``lpm_rf_64x64`` wrapper). The
write and read pointers have 7 bits. The low 6 address the macros, and the
macros are empty when the pointers are equal, so no occupancy count sits
behind the late write and read selects.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 191
     - solo flag
   * - 190
     - epoch
   * - 189
     - family (0 IPv4, 1 IPv6)
   * - 188:184
     - passes completed
   * - 183:168
     - write-cycle stamp
   * - 167:0
     - lane record

The head is a flop register in front of the macros, and the macro output
register serves as a one-entry stage between them (``rd_vld_q``). A read is
issued whenever the macros hold an entry and that stage will be free at the
next edge, so a backlog drains at one entry a cycle. A push goes straight
into the head when the macros and that stage are empty and the head is empty
or being issued. This is the normal case at full rate. When a walk is pushed
into the macros while the head is held, the head can be empty for one cycle
before the next entry arrives. It cannot be empty while three or more walks
wait, which the testbench checks.

The head's aged flag is computed a cycle ahead: from the macro word's stamp
when the head is loaded from the macros, cleared on a bypass (that walk is one
cycle old), and otherwise sticky once the stamp is ``AGE_RE`` - 1 cycles old.
The stamp is a free-running 16-bit cycle count shared by the four FIFOs. The
test takes only the sign of the stamp's distance from a boundary of the
cycle count less ``AGE_RE`` - 1, which keeps the path from the macro outputs
short and holds for waits below 2^15 cycles.

Fence
-----

``lpm_fe_fence`` keeps the epoch bit and a 9-bit count of walks for each
epoch. A candidate write adds one to the count of the epoch it sampled (one
cycle later, from the candidate's fresh flag), and a drop subtracts one from
the count of the walk's epoch. A fence in the config input register waits 3
cycles and flips the epoch. After one guard cycle, in which the last
old-epoch candidate is still reaching the count, it waits for the old count
to reach 0. Fences that arrive meanwhile are held (up to 7). When the pending
fence completes, the next held one flips at once if 3 cycles have passed
since the newest held fence arrived, and otherwise when they have.

With a fence on the config bus in cycle f, the epoch flips at the end of
cycle f + 4, and every walk whose root entry was read by then is waited for.
An idle fence advances ``fence_done`` in cycle f + 7. ``fence_done`` is a
registered 2-bit Gray count.

Config and reset
----------------

The config bus is registered once at the partition's input, and only the
command code, the entry number and the 28 root bits are kept. A root write
is in the table from the second cycle after it is on the bus. Reset is
registered once (``reset_n_q``) and clears only control state: valid bits,
pointers, counts, ready, credits owed, the epoch and fence state, and the
root valid bits.

Size
----

The partition was synthesised with Yosys onto the ASAP7 RVT cells for an
estimate. It has 6,148 flops, about 850 above the planned 5,300. The main
groups are listed below.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - key input registers and ingress buffers (2 x 8 x 144)
     - 2,300
   * - candidates (2)
     - 350
   * - root table
     - 450
   * - lane-out and return registers
     - 1,370
   * - side tables (4 x 21 x 8)
     - 670
   * - FIFO heads and pointers
     - 830
   * - counts, fence, config, stamp
     - 180

The deepest logic between flops is 12 cells before buffering. As a timing
estimate, that netlist was placed with OpenROAD global placement (timing
driven, 86 x 136 um, ports on their edges, macros placed by the placer),
repaired and timed at SS with ideal clocks, RVT cells only and no clock
gating. The worst slack was -0.8 ps over 2 endpoints, so the partition is
at the limit of RVT cells before clock gating and faster cells. The tightest
paths are:

* the root read in the port: buffer read pointer, 7:1 buffer mux, 16:1
  root mux, family check and the candidate's node and leaf fields
* arbiter flags to the lane-out data mux and the FIFO head reload, through
  the fanout of the lane selects to 168 and 192 bits
* the macro read data (218 ps from the clock) to the head's aged flag

These figures rest on the placeholder macro timing of ``fakeregfile_64x64``
and are estimates.

Verification
------------

The unit testbench (``tb/unit/fe``) drives both ports from credit-following
senders and loops ``lane_out`` back to ``ret_in`` through 20 registers,
applying a stand-in stage step that is controlled by key bits the walk does
not use. It checks every result (leaf and number of ring trips against a
reference), FIFO order per lane, credits, ready and the initial credits,
every arbiter rule (aged reissues, aged and young keys, port order,
admission, solo cycles), both age flags against cycle counts, and the fence
rule above. A rogue sender also sends keys while ``keyN_rdy`` is low around a
reset in traffic. The default build uses the specification's parameters. Two
stress builds set ``AGE_NEW`` = 1, so that new keys displace reissues at
once: with ``AGE_RE`` = 80 every lane reaches the admission limit of 64
walks, and with ``AGE_RE`` = 40 reissues age and win. All three builds pass,
with all four lanes full in every cycle of the full-rate windows (IPv4 from
both ports, IPv6 from one port). A short Icarus run checks that no control
output is unknown after reset.
