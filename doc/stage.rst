Stage partition
===============

``lpm_stage`` serves the trie levels of one ring position. It holds eight
256x64 node banks, a bank arbiter, one walker per lane and the return-bus
feedthrough. Its ports are given in the Aoudad-LPM interface document
(Partition ports). The same RTL is placed four times, and ``stage_id`` selects
the levels that an instance serves.

Pipeline
--------

A record takes three cycles from the ring-in register (R) to the ring-out
register (O). Every register on the record path is loaded every cycle, so the
ring never stalls.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers at its start
     - work in the cycle
   * - R
     - ``ring_r`` (records), ``cfg_*_q`` (config input)
     - request decode, bank arbitration, address mux into the macros; nibble
       and one-hot bank select of each served lane are prepared
   * - P1
     - ``ring_p1``, ``grant_p1``, walker ``nibble_q`` and ``bank_select_q``
     - macro output (218 ps clock-to-output), 8:1 read mux per lane, masks,
       hits, half counts and byte parities into the node register (N)
   * - P2
     - ``ring_p2``, ``grant_p2``, node register N
     - sums, pointer checks and the next record into O
   * - O
     - ``ring_o`` (drives ``ring_out``)
     -

The return bus passes through one register per bit (``ret_q``, which drives
``ret_out``), so ``ret_in`` appears on ``ret_out`` one cycle later.

Return feedthrough
~~~~~~~~~~~~~~~~~~

``ret_in`` enters at the east edge and its register sits in the west strip
beside ``ret_out``, so each return bit crosses the partition once, about
118 um on M6 over the bank rows, in one span without a repeater. Its port
buffer is a BUFx4f, set by the floorplan script, so that the wire is driven
from the pin. In the first route a BUFx2 hold buffer drove that wire and gave
411 ps of slew at the register (limit 320 ps, stage-route-1). With the hop
budgets of the timing constraints (Partition hops) these paths need no hold
buffer. The bus table gives the routed slew and slack of the span.

Records that this stage does not serve (another stage's level, ``vld`` clear,
``node`` 0x7FF) and lanes that lose their bank pass R, P1, P2 and O unchanged.

Bank arbiter
------------

A lane requests bank ``node[2:0]`` when its record has ``vld`` set, ``node``
not 0x7FF and ``lvl[1:0]`` equal to the registered ``stage_id``. In each bank:

* A config node write for this stage wins the bank. Every lane that asks for
  the bank loses.
* Otherwise the winner is the first requesting lane after the bank's last
  winner, in lane order. The last winner is updated only when a lane wins.
  After reset it is lane ``LANES`` - 1, so lane 0 comes first.
* Every lane that asks for the same node as the winner is granted too, and the
  single read serves them all.

The winner and merge logic is an AND-OR of one-hot terms with no wide mux, so
the path from ``ring_r`` to the macro address pins stays short. ``stage_id``
is registered inside the partition so that this path starts at a flop rather
than at a port.

Walker
------

Each lane has one ``lpm_stage_walk``. Its node register does not hold the raw
word. It holds what the step needs: ``child_base``, ``leaf_base``,
``end_node``, ``valid``, eight byte parities, the external hit, the four
internal-prefix hits, the half counts of the masked bitmaps and the base of
the end-node leaves.

In the read cycle the walker selects the word with the registered one-hot
bank select, masks ``ext_map`` and ``int_map`` with masks decoded from the
registered nibble, and counts each masked bitmap in two halves of eight bits.
The counts use thermometer codes of four-bit groups. They are shallower than
an adder tree here, and a serial adder chain did not fit the cycle.

In the step cycle the walker adds the half counts to their base. Each sum adds
the counts to the low five bits of the base and selects the upper bits by the
carry. The pointer check adds the same counts to base + 8 (leaf) or base + 1
(child) and tests the carry into the reserved range, so it does not wait for
the whole sum. The pointer error only selects between finished results at the
end of the cycle.

The step follows the specification (Step at a node). These choices are the
walker's:

* Only the sum that the step takes is checked. An internal match that an
  external hit at an end node replaces is not checked.
* When the internal match gives a pointer error and the node also has a child
  at level 15, the cause is the pointer error.

Node word as stored
-------------------

The end-node leaf needs ``leaf_base`` + popcount(``int_map``) +
popcount(``ext_map`` below the nibble). Counting all 31 bits after the read
does not fit the read and step cycles at the slow corner, so the stage
counts ``int_map`` when the word is written:

* Spare bits 61:58 hold popcount(``int_map``) and bit 62 is 0.
* The parity bit is the written parity bit XOR the parity of the written
  spare bits.
* The walker leaves bits 62:58 out of its parity check.

The check therefore sees the parity of the word as software wrote it, with or
without spare bits set. Node memory cannot be read back, so this format is
not visible outside the stage. The low five bits of ``leaf_base`` + count are
added per bank ahead of the read mux, and the walkers share these adders.

Config writes
-------------

The config input register takes ``cfg_vld``, ``cfg_addr`` and ``cfg_wdata``
at the south edge. A node write whose stage field equals ``stage_id`` is
written to its bank in the next cycle. A node write that appears on the
config bus in cycle c is in the bank from cycle c + 2. A lane whose record is
in R in cycle c + 1 and asks for the same bank loses it, and a lane in R from
cycle c + 2 reads the new word. The macro model replaces the word on a write
and leaves ``rd_out`` unchanged.

Reset, enables and scan
-----------------------

``rst_n`` is registered once (``rst_q``) and resets only control state: the
``vld`` bits of R, P1, P2, O and the return register, the grant bits, the
round-robin pointers and the config valid bit. The rest of each record
register is loaded only when the incoming slot is valid. The walker registers
load only for a served lane, and the config data register only with
``cfg_vld``. Synthesis can therefore gate these registers. ``scan_out`` is
tied to 0 because chains are stitched after placement.

Size and timing estimates
-------------------------

Synthesis with Yosys and ABC to the ASAP7 RVT cells gives 3,811 flops: 3,360
in the five record registers, 86 per walker, 80 in the config register, 16
round-robin bits and 11 others. Without clock gates the mapping has 16,400
cells, including the enable logic of about 3,750 flops that clock gates will
replace.

That mapping was timed with OpenSTA at the SS corner, 888.9 ps and 27 ps
setup uncertainty. Clocks were ideal, wires had no load, the SRAM figures came
from the abstract model (218 ps clock-to-output, 50 ps setup) and only the
resizer's buffering was applied. The slacks are estimates:

.. list-table::
   :header-rows: 1

   * - path
     - RVT slack (ps)
     - LVT slack (ps)
   * - ``ring_r`` to SRAM address (arbiter)
     - 176
     - 144
   * - config register to SRAM write data
     - 117
     - 293
   * - SRAM to node register (read cycle)
     - 65
     - 210
   * - node register to ``ring_o`` (step cycle)
     - 92
     - 298

The read and step cycles leave little room at RVT for wire delay between the
macros, the walkers and the east edge. The placed design is expected to need
faster-threshold cells on these paths. If it still misses, the fallback is a
fourth stage cycle, which moves the sums into their own cycle.

Testbench
---------

``tb/unit/stage`` has a self-checking testbench with a cycle reference model
of the stage. ``make -C tb/unit/stage`` lints the RTL (Verilator ``-Wall``
and an Icarus compile), runs the bench on the RTL, runs it again on a Yosys
gate netlist, and parses the design with ``read_slang``. The bench drives
config writes and records on all lanes, checks ``ring_out`` three cycles after
R and ``ret_out`` one cycle after its input, and checks that empty slots hold
their data. Directed cases cover each step outcome and each error cause, the
first conflict after reset, same-node merges, round-robin order, a config
write that beats the lanes, an in-place rewrite, a word written with its
spare bits set, and commands that the stage must ignore. Random traffic over a small node set with random words then runs
in each of the four stage positions.
