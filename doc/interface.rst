Aoudad-LPM interface
====================

This is what is seen at the ports and registers of ``lpm_top``, and at the
ports of the two hardened partitions. It is written to verify from. Sizes
assume ``LANES`` = 4. All core signals are sampled on the rising edge of
``clk`` and all fabric signals on the rising edge of ``hclk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 888.9 ps (1.125 GHz) in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a
       synchroniser. Minimum length 16 ``clk`` cycles.
   * - ``hclk``
     - in
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, asserted asynchronously, released through a
       synchroniser. Minimum length 8 ``hclk`` cycles.
   * - ``scan_en``
     - in
     - scan shift enable, 0 in ``func``
   * - ``scan_in[6:0]``
     - in
     - chain inputs: 0 top core, 1 top fabric, 2 front end, 3 to 6 stages 0 to 3
   * - ``scan_out[6:0]``
     - out
     - chain outputs, numbered as ``scan_in``

Both resets may be asserted at any time, together or alone. Each reset must
be held for its minimum length while both clocks run. The effect of each is
given under Resets below.

Key ports (west)
----------------

There are two key ports, ``key0`` and ``key1``, each with the signals below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``keyN_vld``
     - in
     - a key is sent in this cycle
   * - ``keyN_key[127:0]``
     - in
     - the key. IPv4 uses bits 127:96, IPv6 uses bits 127:64.
   * - ``keyN_tag[9:0]``
     - in
     - returned with the result
   * - ``keyN_tsel[3:0]``
     - in
     - table select, indexes the root table
   * - ``keyN_af[1:0]``
     - in
     - address family: 0 IPv4, 1 IPv6; 2 and 3 are not valid
   * - ``keyN_crd``
     - out
     - one-cycle pulse, returns one credit
   * - ``keyN_rdy``
     - out
     - the port is out of reset and counts credits

Each port has an 8-entry ingress buffer. The sender keeps a credit count. It
may assert ``keyN_vld`` only while ``keyN_rdy`` is high and its count is
above zero, and each key sent uses one credit. Each ``keyN_crd`` pulse
returns one credit, when a key leaves the buffer.

``keyN_rdy`` is registered. It falls within 3 ``clk`` cycles of ``rst_n``
falling and stays low until the core has left reset. While it is low, the
sender sends nothing and sets its count to zero. A key sent while
``keyN_rdy`` is low is dropped and returns no result. Every key that was
accepted before ``keyN_rdy`` fell and has not returned a result is lost: the
sender must treat all of its outstanding tags as lost when it sees the fall.
After reset, ``keyN_rdy`` rises and the port then returns its 8 initial
credits as 8 pulses on 8 consecutive cycles.

Every key that is accepted while ``keyN_rdy`` is high produces exactly one
result on one of the result lanes, unless a core reset intervenes. Results
may leave in any order; the tag identifies them.

Result lanes (east)
-------------------

There are ``LANES`` result lanes, ``res0`` to ``res3``, each registered at
the east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``resN_vld``
     - out
     - a result is presented in this cycle (one cycle per result, no back
       pressure)
   * - ``resN_tag[9:0]``
     - out
     - the key's tag
   * - ``resN_leaf[13:0]``
     - out
     - the leaf index of the longest matching prefix; 0 for a miss; the error
       code 0x3FF8 + cause for an error
   * - ``resN_status[3:0]``
     - out
     - 0x0 miss, 0x1 hit, 0x8 + cause for an error

Error causes:

.. list-table::
   :header-rows: 1

   * - cause
     - name
     - when
   * - 0
     - table select
     - the root entry that the key selects is not valid
   * - 1
     - address family
     - the key's family is not 0 or 1, or differs from its root entry's
   * - 2
     - depth
     - a node has a child past the last level of the family (IPv4 level 7,
       IPv6 level 15)
   * - 3
     - pointer
     - a child or leaf sum carries out, or gives a reserved code
   * - 4
     - parity
     - a node word read by the walk fails its parity
   * - 5
     - lifetime
     - the walk reached 32 passes
   * - 6
     - unallocated
     - a node word read by the walk has its valid bit clear

AHB-Lite slave (south)
----------------------

A 32-bit AHB-Lite slave on ``hclk``. It decodes 17 address bits; the NPU's
decoder selects it with ``ahb_hsel``. Only word transfers (``ahb_hsize`` =
2) to word-aligned addresses are supported. Bursts are served as single
transfers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[16:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - the previous transfer on the bus has completed
   * - ``ahb_hrdata[31:0]``
     - out
     - read data
   * - ``ahb_hreadyout``
     - out
     - this slave's transfer completes
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR (two-cycle response)

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00000
     - ID
     - R
     - 0x4C50_0000 + ``LANES`` x 0x100 (0x4C50_0400)
   * - 0x00004
     - VERSION
     - R
     - 0x0001_0000
   * - 0x00008
     - STATUS
     - R
     - bit 0 FENCE_BUSY, bit 1 CORE_RESET; other bits read 0
   * - 0x0000C
     - FENCE
     - W
     - any write starts a fence
   * - 0x00100 + 4 x e
     - ROOT[e], e = 0..15
     - W
     - root entry: bit 27 valid, bits 26:25 family, bits 24:14 root node,
       bits 13:0 default leaf; bits 31:28 are ignored
   * - 0x10000 + 8 x (2048 x s + n)
     - NODE_LO[s][n]
     - W
     - low word of node ``n`` (0..2047) of stage ``s`` (0..3); held until the
       high word is written
   * - 0x10004 + 8 x (2048 x s + n)
     - NODE_HI[s][n]
     - W
     - high word; the write commits the 64-bit word {this data, the held low
       word} to node ``n`` of stage ``s``

Responses:

* A read of ID, VERSION or STATUS completes with no wait state.
* A read of any other address, and a write to ID, VERSION or STATUS or to an
  unmapped address, gets an ERROR response.
* A transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]``
  other than 0, gets an ERROR response.
* A write to FENCE, ROOT or NODE_HI while STATUS.CORE_RESET is 1 gets an
  ERROR response and has no effect.
* A write to FENCE gets an ERROR response while the outstanding fences,
  together with fences forgotten at a fabric reset that the front end has
  not completed yet, number three.
* A write to FENCE, ROOT or NODE_HI enters an 8-deep command queue that
  crosses to ``clk``. While the queue is full, the slave inserts wait states
  (``ahb_hreadyout`` low) until there is room. A write to NODE_LO never
  waits.
* The NODE_LO holding register is shared by all nodes. A NODE_HI write with
  no NODE_LO write since the last commit uses the held value (0 after a
  fabric reset).

Commands take effect in the order in which they were written. A node or root
write is applied within 40 ``clk`` cycles of its write completing on the
bus, unless a reset intervenes.

Fence
~~~~~

A write to FENCE sets STATUS.FENCE_BUSY at once. The fence command travels
through the command queue behind every earlier write. When it reaches the
front end, every earlier node and root write has been applied, and the fence
then waits until every walk that read its root entry before that point has
ended. Then it completes, and STATUS.FENCE_BUSY reads 0 once no other fence
is outstanding (up to 8 ``hclk`` cycles later). A fence that reaches the
front end while an earlier fence is still waiting starts its own wait when
that one completes, so it also waits for walks admitted in between.
Admission of new keys does not stop.

A key whose root entry was read after a write was applied sees that write at
every node it reads. A key in flight while a table is being rewritten
returns the result of either the old or the new table, and software reuses a
node that it has unlinked only after a fence that it started after the
unlinking write has completed.

Resets
------

**Core reset alone** (``rst_n``): every walk in flight, every key in the
ingress buffers and every queued command not yet applied is lost, with no
result. The root table is cleared to not valid. Node memory keeps its
contents. ``keyN_rdy`` falls and then rises with 8 new credits, as given
above. STATUS.CORE_RESET reads 1 from within 4 ``hclk`` cycles of the
assertion until the command queue has been cleared on both sides after the
release, at most 15 ``hclk`` cycles after ``rst_n`` rises (also when it fell
while the handshake of the reset before was ending); meanwhile, writes to FENCE, ROOT and NODE_HI get ERROR, and
FENCE_BUSY reads 0. Reads keep working.

**Fabric reset alone** (``hresetn``): the AHB slave returns to idle, the
held NODE_LO word is cleared, and the commands still queued are discarded.
Commands that the core side had already taken from the queue, up to one
``hclk`` cycle and three ``clk`` cycles after ``hresetn`` falls, are still
applied. No command is applied twice and none is applied in part. Lookups go
on, and node memory and the root table are unchanged. Outstanding fences are
forgotten by the slave (FENCE_BUSY reads 0), though the front end still
completes them. While ``hresetn`` is low the slave drives ``ahb_hreadyout``
high and ``ahb_hresp`` low and no data phase takes effect; masters drive IDLE
during reset, as AHB-Lite requires. A transfer started in any cycle after
``hresetn`` rises is served, with wait states until the slave has left reset
(at most one). A transfer in its data phase when ``hresetn`` falls may or may
not take effect. Until the queue's clearing
handshake ends, within 10 ``hclk`` cycles after ``hresetn`` rises, FENCE,
ROOT and NODE_HI writes get wait states (at most 8 ``hclk`` cycles).

**Both together**: as both of the above.

No command is applied out of order or more than once across any reset. The
command queue's two pointers are cleared by a handshake between the two
clock domains, which the specification describes; the bus never hangs.

Partition ports
---------------

``lpm_stage`` (placed four times):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock; synchronous reset from the top, active low, registered once
       inside
   * - ``stage_id[1:0]``
     - in
     - ring position, strapped by the top
   * - ``ring_in[671:0]``
     - in
     - lane records from the west, lane ``l`` at bits ``168 l + 167 : 168 l``
   * - ``ring_out[671:0]``
     - out
     - lane records to the east, registered at the east edge
   * - ``ret_in[671:0]``
     - in
     - return bus from the east
   * - ``ret_out[671:0]``
     - out
     - return bus to the west, registered near the west edge
   * - ``cfg_vld``, ``cfg_addr[15:0]``, ``cfg_wdata[63:0]``
     - in
     - config bus, one command per cycle at most
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - scan

``lpm_fe``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - as for the stage
   * - ``keyN_*``
     - in/out
     - the key ports as at the top
   * - ``lane_out[671:0]``
     - out
     - issued walks, to stage 0's ``ring_in``, registered at the east edge
   * - ``ret_in[671:0]``
     - in
     - returning walks, from stage 0's ``ret_out``
   * - ``cfg_vld``, ``cfg_addr[15:0]``, ``cfg_wdata[63:0]``
     - in
     - config bus
   * - ``fence_done[1:0]``
     - out
     - count of completed fences, Gray coded, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - scan

Config bus commands, by ``cfg_addr[15:14]``:

.. list-table::
   :header-rows: 1

   * - code
     - command
     - fields
   * - 0
     - node write
     - ``cfg_addr[12:11]`` stage, ``cfg_addr[10:0]`` node (bank in bits 2:0,
       row in bits 10:3), ``cfg_wdata`` the word
   * - 1
     - root write
     - ``cfg_addr[3:0]`` entry, ``cfg_wdata[27:0]`` the entry as in ROOT
   * - 2
     - fence
     - none
   * - 3
     - not used; ignored
     -

The top delivers each command to all five partitions in the same cycle.
