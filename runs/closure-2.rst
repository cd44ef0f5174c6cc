closure-2: one ``make signoff`` of a fresh clone, every level at SIGNOFF PASS (r4, t11)
=====================================================================================

One command in a fresh clone of commit ff66d90 with an empty build folder
(a link to an empty cache folder):

.. code-block:: sh

   make signoff VARIANT=r4 TOP_VARIANT=t11 SIGNOFF_ARGS=--record

It built both partitions from synthesis to GDS side by side (four threads
each to placement, seven in the back end), wrote their views one corner a session, then built the top
(``build-top``, seven threads) while the partitions' sign-off runs went on
beside it (four cores each), then signed off the top and ran the project's
own checks (``signoff-own``: the chain flush of every level and flat timing
at both corners in both modes). It took 155 min 55 s and ended with exit
status 2, because flat timing found one port path of the top with negative
hold slack (below); every sign-off run in it says SIGNOFF PASS. The clone
was not made beside the locked limits, so its runs report ``lock`` as not applicable; the
lock is compared in the working tree. Summaries of the three sign-off runs
(scripts/signoff_summary.py on each report.json), the top's worst setup and
hold paths, the flat timing tables, the chain flush lines and the top's
port-register arrivals are in ``closure-2/``; the figures are in
runs/signoff.csv. In those excerpts the sign-off's path to the locked
limits' folder is written ``<lock>``.

Partitions
----------

Both partitions came out bit for bit as in closure-1: the flow's database
hashes after detailed placement, the clock step and detailed routing equal
those of r3 (stage ``5_2_route`` d39583dba57c, front end 688077ec474a). Their
GDS files differ from r3's only in the via cells' names (14 in each, renamed
by the finish step). Both reach SIGNOFF PASS with 27 checks, with the
figures of closure-1: stage setup +26.1 ps, hold +9.9 ps, port skew 41.9 ps,
drop 0.59%, 51.66 mW; front end setup +2.7 ps, hold +5.3 ps, port skew
28.2 ps, drop 1.07%, 99.79 mW.

Top
---

``lpm_top`` t11 reaches SIGNOFF PASS with 28 checks, ``levels`` among them
(both partitions' runs judged the same GDS). The clock step moved no gate
and trimmed no chain; its only new work was the long ``scan_out[0]`` wire
(four repeaters). Against t10 of closure-1:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - t10 (closure-1)
     - t11 (closure-2)
   * - setup at SS
     - +16.9 ps
     - +46.5 ps (``scan_in[6]`` to ``u_stage3/scan_in``)
   * - hold at FF
     - +4.3 ps
     - +6.1 ps (``trunk_cmd[54]`` to ``station_wdata[182]``)
   * - port-register skew, ``clk`` / ``hclk`` (limits 44.4 / 125 ps)
     - 113.9 / 130.6 ps
     - 31.9 / 17.7 ps
   * - clock skew, top's registers
     - 212.9 ps
     - 87.0 ps
   * - slew at SS, worst pin (limit 320 ps)
     - 320.9 ps (``_3924_/Y``)
     - 311.6 ps (``place766/A``)
   * - static drop, worst rail
     - 1.74% without the stages' current
     - 1.74% (VDD) and 1.72% (VSS) at ``u_fe``'s supply pins, every
       partition's current included
   * - power at TT, workload
     - 101.3 mW (stages left out)
     - 307.8 mW (front end 99.79, each stage 51.66 mW)
   * - DRC, LVS
     - stage cell not as in its GDS; eight M6.AUX.3
     - pass; pass
   * - top's placed cells, signal wire
     - 6,784, 131,196 um
     - 5,772, 126,958 um
   * - verdict
     - FAIL
     - PASS

Every port register of the top lies within 31.9 ps of its clock's mean at
SS once extracted (``closure-2/top_port_registers_final_extracted.txt``);
the flow's own figures at its final report were +30.2 ps setup (SS) and
+6.1 ps hold (FF). With each partition's own worst drop on the same rail added to the top's
worst, a bound on the drop at the partitions' cells: the front end 2.81%
(VDD, 1.74 + 1.07) and 2.70% (VSS), a stage at most 2.30% (VDD) and 2.31%
(VSS), against 3% (the top's drop at a stage's pins is below its drop at
the front end's).

Own checks
----------

* Chain flush (``scripts/scan_flush.py``) on the routed netlists: the
  stage's chain (3,811 flops), the front end's (6,148), and the top's seven
  (core 623 flops, fabric 713, and the five chains through the partitions'
  pins, each 17 bits out after 1 cycle at the top, as in closure-1). All
  pass (``closure-2/scan_flush.txt``).
* Flat timing (``make flat-timing-all FLAT_SOURCE=signoff``): every hop of
  every group closes at SS and FF in both modes. Least margins in ``func``:
  ring setup +280.0 ps (``fe_s0``, SS), ring hold +36.5 ps (``fe_s0``, FF),
  return hold +37.0 ps (``s2_s1``, FF), result hold +10.8 ps (``s3_top``, FF),
  key hold +19.7 ps (``port_fe``, FF), config setup +183.0 ps (``top_s3``,
  SS). The worst path overall at SS is inside the front end, +10.8 ps.
* Flat timing, one miss: at FF in ``func`` the path from the port
  ``scan_in[0]`` to ``trunk_cmd[34]``'s scan input holds by -3.3 ps (+18.5 ps
  at SS). It is a port path of the top, in no hop group. Its input delay is
  the top's SDC's, which counts from the mean clock arrival; sign-off, and
  the top's constraints, take that mean over the top's own registers, while
  the flat session takes it over every register it sees. A diagnostic run of
  the flat session at FF (``closure-2/flat_mean.tcl``, output in
  ``closure-2/flat_mean.txt``) gave: top registers 287.6 ps (625), partitions'
  registers 259.4 ps (21,392), SRAM clock pins 257.1 ps (44), and a mean of
  260.2 ps, so the flat input delay starts 27.4 ps earlier than the top's
  constraints intend. The top's sign-off, which times this path against its
  own mean, passes it. The check is kept as it is and the miss is listed
  (README, Closed and open). The same figure shows that the partitions'
  registers arrive 28 ps before the top's at FF in the flat reading, while
  the top's clock step, balancing at SS, had them 9 to 16 ps early at FF.

Own measurements on the final databases
---------------------------------------

Run in the clone after the build, with the scripts of commit ff66d90, on
each level's 6_final.odb (``closure-2/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - stage r4
     - front end r4
     - top t11
   * - utilisation (cells, taps and macros over the core)
     - 57.0%
     - 60.4%
     - 86.6% (the partitions are macros)
   * - SLVT share of the logic cells (limit 35%)
     - 7.4%
     - 2.9%
     - 5.6%
   * - channels between partitions (limit 12 um)
     - (none inside)
     - (none inside)
     - 6.048 and 6.102 um
   * - port registers from their clock's mean at SS, extracted (limit 44.4 ps)
     - 41.9 ps (``ret_out[29]``)
     - 28.2 ps (``u_arb.lane_out[18]``)
     - 31.9 ps (``clk``), within 17.7 ps on ``hclk`` in sign-off

The four-state check of the RTL top (``make xcheck``, from an all-X start)
passes: every control output is known after its reset. The port-register
lists are in ``closure-2/*_port_registers_final_extracted.txt``.

Release runs
------------

On the same databases, in the same clone, after the build:

.. code-block:: sh

   make signoff-lpm_stage signoff-lpm_fe VARIANT=r4 SIGNOFF_ARGS=--release SIGNOFF_JOBS=7
   make signoff-lpm_top VARIANT=r4 TOP_VARIANT=t11 SIGNOFF_ARGS=--release SIGNOFF_JOBS=14

.. code-block:: text

   SIGNOFF PASS lpm_stage: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A release run also compares its figures with runs/signoff.csv (``record``,
29 of 29 items at the top) and allows nothing open. Summaries:
``closure-2/release_*.txt``. The lock, which the clone cannot compare, was
compared in the working tree: PASS at every level (``closure-2/lock.txt``).
The release runs rewrote the sign-off netlists that flat timing reads, so
flat timing was run again on them before the bus table was generated
(same databases; the tables in ``closure-2/`` are from the first run).

IR maps of every level from these runs, drawn by scripts/ir_map.py (red at
3% of the supply): doc/images/LEVEL_NET_ir.png; summary lines in
``closure-2/ir_maps.txt``.
