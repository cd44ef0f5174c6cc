top-clock-1: causes of the top's open items in t10, tried on t10's placement
==========================================================================

Run t10 (closure-1) left the top at SIGNOFF FAIL with port-register skew,
one slew pin, the stage cell's LVS, eight M6 bends in DRC and ``levels``.
This record gives the cause found for each and the runs that showed the
mend, before the clean build of closure-2 took them up. Runs t11x (the top)
and rtest (the stage) are experiments: t11x reran the top's clock step and
global route from t10's own placement (the ORFS steps ``do-4_1_cts``,
``do-4_cts`` and ``do-5_1_grt`` on copies of t10's results, with the r3
partitions' views), and rtest ran the stage's sign-off groups ``drc`` and
``lvs`` on r3's GDS with its via cells renamed.

Port-register skew: one mean for two clocks
-------------------------------------------

The top's own clock step (flow/lpm_top/clock.tcl) left every port register
within 30 ps of its clock's mean; the log of t10's clock step shows the
result registers 14.1 ps and the AHB port registers 15.4 ps early at SS at
its end ("spine built"). The shared steps that follow (flow/lib/clock.tcl:
``trim_delay_chains``, ``balance_gate_branches``) measured every register
against one mean over all flops, which at the top mixed ``clk`` (471.0 ps)
and ``hclk`` (184.9 ps) into 376.0 ps. Against it, eight clock gates of the
AHB side looked 117 to 143 ps early and were put behind 69 new buffers
(134 ps), which moved the ``hclk`` mean to 300.4 ps and left the sixteen
synchroniser registers outside the gates 130 ps early; four gates of the
result lanes looked 142 to 153 ps late and were raised a level, which made
the four ``res_vld`` registers 93 ps early. Sign-off measures each clock's
registers against that clock's own mean.

Mend: ``backend::flop_arrivals`` keeps a mean per clock, and every shared
step compares a register with its own clock's mean (commit 1e210b3). A
partition has one clock, so its steps do the same as before.

.. list-table:: Clock step on t10's placement
   :header-rows: 1

   * - run
     - means used
     - gates moved, chain buffers taken out
     - worst port register after the step (SS and FF)
   * - t10
     - one, 376.0 ps (SS)
     - 13 gates (4 raised, 9 behind 69 buffers), 8 buffers
     - 206.1 ps (``u_fence_forgotten_sync``), 664 beyond 30 ps
   * - t11x
     - ``clk`` 471.0, ``hclk`` 184.9 ps (SS)
     - none, none
     - 33.3 ps (``u_core_reset_sync``), 5 beyond 30 ps

Long output wire at ``scan_out[0]``
-----------------------------------

With the result registers no longer hastened, t11x's global route showed
setup at -73.4 ps (SS) and -42.1 ps (FF) on one endpoint, ``scan_out[0]``.
The core chain is stitched from ``scan_in[0]`` by nearest neighbour and ends
at ``g_result[0].u_result.res_status[3]`` by the east edge, 329 um from the
``scan_out[0]`` pin in the middle of the south edge. The chain's output
buffer sat beside that register and drove the whole wire: 64.3 fF, 1127 ps
of slew and 373.8 ps of wire delay at the pin. Global route's repair resized
the buffer and could not mend the path (RSZ-0062). In t10 the same path had
room only because its launching register was hastened by the gate move
above.

Mend: the top's clock step moves an output's buffer beside its pin when the
buffer's driver lies more than 80 um away, and puts a BUFx4f repeater every
80 um on the line between them (``top_clock::repeat_port_wires``, commit
ff66d90). Only ``scan_out[0]`` qualifies: it got four repeaters.

.. list-table:: t11x on t10's placement (flow's figures, SS setup and FF hold)
   :header-rows: 1

   * - step
     - without repeaters
     - with repeaters
   * - clock step, after repair
     - +2.4 / +14.5 ps
     - +15.8 / +14.5 ps
   * - global route, after repair
     - -73.4 / +15.0 ps, one endpoint
     - +10.6 / +12.9 ps, none
   * - port registers at global route
     - worst 33.0 ps, 28 beyond 30 ps
     - worst 26.6 ps, none beyond 30 ps

Stage cell not drawn as in its library, and M6 bends
----------------------------------------------------

The flow writes each DEF via of a partition into its GDS as a cell named
``VIA_`` and the via's name. Both partitions generate ``VIA56_3_2_66_58``,
with an M6 enclosure of 103 nm in the stage and 123 nm in the front end
(their 6_final.def files). The top's merge reads both GDS files into one
layout, where cells of one name are united, so the stage's copy took the
front end's larger M6. A KLayout XOR of the ``lpm_stage`` cell in the top's
GDS against the stage's own GDS, run once to find the cause, differed in 36
M6 shapes along y = 132.5 um of the stage; in stage 3 these lie at
(530.5, 146.5) in the top, where DRC marked M6.AUX.3. The front end's cell
was equal in both files.

Mend: each partition's via cells are renamed ``<design>_VIA_...`` in its own
GDS right after the flow merges it and before its sign-off
(scripts/gds_via_names.py in the finish step, commit 1e210b3; its bad-input
cases in ``make check-gds-via-names``). Run rtest, the stage's r3 GDS so
renamed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 56 s
   PASS  drc          3 of 3 items passed, 326 s

Slew and ``levels``
-------------------

``_3924_`` is an INVx1 on a config-station wire at 320.9 ps against 320 at
SS once extracted; the top had no slew or capacitance margin in repair,
while the partitions have 15%. The top now has SLEW_MARGIN and CAP_MARGIN
of 15 (commit 1e210b3). ``levels`` failed because the top merged a stage GDS
that the flow rewrote after the stage's sign-off; the finish targets take
the flow's klayout check as old since f7d6720, and closure-2 builds and
signs off every level in one ``make signoff``.
