stage-grt-2, stage-route-1 and fe-grt-3: second pin plan through routing
========================================================================

Variant ``r1`` of ``lpm_stage`` went on from stage-cts-2 through global and
detailed routing, fill, the final report and the GDS, on seven threads;
``lpm_fe`` reached global routing (fe-grt-3). Lines in
``stage-route-1/backend_grt.txt``, ``backend_final.txt`` and
``signoff.txt`` (the first full sign-off run of the stage).

Global routing
--------------

Neither partition overflowed. The stage converged after 9 extra iterations
at 37.1% of the derated tracks (5 min 42 s with the repair after it), against
14,370 overflows in stage-grt-1; the front end used 34.7%.

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - stage-grt-2
     - fe-grt-3
   * - setup WNS at SS
     - -49.3 ps (TNS -80.0)
     - +13.0 ps
   * - hold WNS at FF
     - +2.1 ps
     - +15.0 ps
   * - flop clock arrival at SS, mean / spread
     - 328.6 / 74.5 ps
     - 339.7 / 72.3 ps

The stage's worst paths start at input ports: ``ret_in[526]``, whose
register sits 118 um away at the west edge, and ``ring_in[125]``, whose path
carries three hold buffers put in at the clock step.

Detailed routing and sign-off
-----------------------------

Detailed routing of the stage took 39 min and ended with no violation; the
GDS merged without orphan cells. Extracted, at SS: setup -33.6 ps (TNS -59.4),
hold +3.6 ps at FF, 2 slew misses, utilisation 57.5%.

``signoff run signoff/lpm_stage.toml -D variant=r1`` (commit 1a9cb8f and the
configuration of that time) gave SIGNOFF FAIL with 22 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause and action
   * - gatesim
     - every run failed at time 0 from random and all-ones starts
     - an assertion of the front end's RTL, which the top-level bench
       simulates beside the stage's netlist, fired before the registered
       reset arrived; assertions now hold from the first reset on (24 of 24
       runs pass)
   * - structure
     - ``cfg_addr[13]`` unread
     - a spare bit of the address map, now listed
   * - slack
     - setup -36.2 ps, ``ring_in[125]`` to ``g_lane[0].lane_nibbles[21]``,
       2 of 8,235 endpoints; output setup -2.1 ps at ``ret_out[388]``
     - the three hold buffers on ``ring_in[125]`` leave 109 ps of hold slack
       at FF once routed; ECO round (stage-eco-1)
   * - electrical
     - slew at ``ret_out[526]`` and ``ret_out[451]`` D pins, up to 411 ps
       against 320
     - a BUFx2 hold buffer drives the 118 um return wire; ECO round
   * - clocks
     - port skew 48.7 ps at SS against 44.4, ``ring_out[197]``, 2 of 2,099
       port registers
     - open
   * - record
     - no row in ``runs/signoff.csv``
     - recorded with the final run

Clock-pin slew at TT passed, and so did DRC, LVS, power, IR drop, routing,
equivalence, the bench, coverage and mutants.
