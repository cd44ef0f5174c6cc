closure-1: every level rebuilt from a fresh clone and signed off (r3, t10)
=========================================================================

One build of every level in a fresh clone of commit 15fc781 with an empty
build folder: ``make build-all VARIANT=r3 TOP_VARIANT=t10`` (both partitions
from synthesis to GDS side by side at seven threads each, their views one
corner a session, then the top), and the sign-off of each level as it was
ready, ``make signoff-lpm_stage`` / ``signoff-lpm_fe`` / ``signoff-lpm_top``
with ``SIGNOFF_ARGS=--record``, then ``make signoff-own``. These are the
parts of ``make signoff``, run in an order that let the partitions' sign-off
overlap the top's build. The clone was not made beside the locked limits, so sign-off reports
``lock`` as not applicable there. Sign-off output in
``closure-1/signoff_*.txt`` (the sign-off's path to the locked limits'
folder written ``<lock>``); first setup and hold paths of each partition in
``closure-1/*_worst_paths.txt``.

Partitions
----------

Both partitions reach SIGNOFF PASS, 27 checks each.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - stage r1
     - stage r3
     - front end r1
     - front end r3
   * - setup at SS
     - -36.2 ps
     - +26.1 ps
     - +15.3 ps
     - +2.7 ps
   * - hold at FF
     - +5.0 ps
     - +9.9 ps
     - +4.2 ps
     - +5.3 ps
   * - port-register skew
     - 48.7 ps
     - 41.9 ps
     - 25.3 ps
     - 28.2 ps
   * - clock slew at TT
     - passed
     - 20.2 ps
     - 32.6 ps
     - 28.3 ps
   * - static drop, worst rail
     - 0.80%
     - 0.59%
     - 1.70%
     - 1.07%
   * - power
     - 52.0 mW
     - 51.7 mW
     - 99.9 mW
     - 99.8 mW
   * - signal wire
     - 321,524 um
     - 306,211 um
     - 279,537 um
     - 269,460 um
   * - verdict
     - OPEN
     - PASS
     - PASS
     - PASS

The stage's clock step trimmed two of the nine delay buffers ahead of its
ungated registers (which arrived 33.2 ps after the mean on average); no
clock gate needed moving in r3. Its port registers came to 36.2 ps from the
mean after the tree, 42.8 ps at global route and 41.9 ps once extracted,
the worst being the return valid bits (``ret_out[29]``, ``ret_out[197]``),
which are ungated and sit in the west strip behind a local clock buffer.
That is inside the 44.4 ps limit by 2.5 ps; the remaining lateness comes
from the extra buffer level in the strips, which the trim does not remove.

The front end's setup margin is small (+2.7 ps, a path from
``u_port1.cand_fresh``): it held +10.1 ps after the clock step and
+13.0 ps at global route, and lost the rest in detailed routing.

The macro grids (M5 pairs every 1.8 um over each macro, no halo) took the
front end's drop from 1.70% to 1.07%, inside its 1.2% share; the stage's
went from 0.80% to 0.59%.

Top
---

The top (t10) was built on the r3 partitions' views and GDS with the grid
of top-grid-1. Flow figures once extracted: setup +16.9 ps at SS, hold
+2.8 ps at FF. Its sign-off (``closure-1/signoff_top.txt``) passes slack
(setup +16.9 ps, hold +4.3 ps), IR drop (1.74% VDD, 1.72% VSS), the bench, gate-level simulation, coverage,
equivalence, crossings, mutants, routing, the grid and the port buffers that
top-route-1 missed, and fails five items, listed in ``signoff/pending``:

* port-register skew: four result-valid registers
  (``g_result[*].u_result.res_vld``) arrive 114 ps before the ``clk`` mean
  at SS, and 16 ``hclk`` port registers up to 131 ps before the ``hclk``
  mean (limits 44.4 and 125 ps). The top's clock step had put them within
  30 ps of the mean with the tree's estimates (``+30.4 ps`` for the result
  valid bits on ``net850``); at global route the top's ``clk`` registers
  already spread from 320 to 537 ps. The cause was not found in this run.
* slew: one pin, ``_3924_/Y``, at 320.9 ps against 320 ps at SS.
* LVS: the ``lpm_stage`` cell of the top's GDS is not drawn as in its
  library view, so the connections were not traced. The cause was not
  found in this run.
* DRC: eight ``M6 may not bend`` markers (M6.AUX.3) of the top's own wiring
  near (530.5, 146.5), inside stage 3's outline by its north edge.
* levels: no stage run had judged the stage GDS that the top merged. The
  build's view step called the flow's finish target again after the
  stage's sign-off, and the flow wrote the stage's GDS anew (01:24 against
  00:41; the front end's GDS was written once, before its sign-off): the
  flow's merged GDS depends on a phony klayout check, so every finish call
  merged it again. The finish targets now take that check as old, so the GDS
  is merged again only when its inputs change (flow/lib/backend.rules.mk,
  flow/lpm_top/rules.mk).
  Without a judged stage run, the top's power (101.3 mW) holds the front
  end and the top's own cells but not the four stages, so its IR figure
  above leaves the stages' current out; the floorplan analysis with all
  partitions' power (top-grid-1, case p1) read 1.80% / 1.61% at the front
  end. The stage's sign-off was run again on the rewritten GDS and gave
  SIGNOFF PASS again, 27 checks (``closure-1/signoff_stage_rewritten_gds.txt``);
  the top's was not run again before landing.

With the partitions' own drops added, the front end sees at most
1.07 + 1.74 = 2.81% and a stage 0.59 + 1.74 = 2.33%, inside the 3% that the
requirements share between the levels.

Flat timing and chains
----------------------

``make signoff-own`` flushed every chain of every level on the routed
netlists (nine chains, ``closure-1/scan_flush.txt``) and timed the
coprocessor flat from the sign-off netlists and SPEF
(``closure-1/flat_timing*.tsv``). Every hop closes at SS and FF in both
modes. The ring hops hold 40 to 54 ps of hold slack at FF in ``func``, the
return hops 38 to 65 ps.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst setup
     - worst hold
   * - SS, ``func``
     - +10.7 ps
     - +29.3 ps
   * - SS, ``shift``
     - +3952.0 ps
     - +22.9 ps
   * - FF, ``func``
     - +179.6 ps
     - -2.6 ps
   * - FF, ``shift``
     - +4193.8 ps
     - +1.5 ps

The one miss is a top path from ``scan_in[0]`` to ``trunk_cmd[34]``, the
first register of the top's core chain, at FF in ``func``: -2.6 ps, where
the top's own sign-off passes. It is not a hop; it stays open.

Not run: the ECO round (no partition needed it), the routed bus table of
these databases, and ``signoff run --release``.
