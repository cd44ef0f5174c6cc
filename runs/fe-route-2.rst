fe-grt-3 and fe-route-2: the front end of the second pin plan, signed off
=========================================================================

Variant ``r1`` of ``lpm_fe`` went on from fe-cts-5 (registers off long clock
nets) through global routing (no overflow, 34.7% of the derated tracks,
setup +13.0 ps, hold +15.0 ps), detailed routing (1 h 21 min on seven
threads, oversubscribed, no violation), fill, the final report and the GDS.

Extracted, with the SPEF read for each corner (``backend:`` lines of the
final report): setup +15.3 ps at SS, hold +4.2 ps at FF, flop clock arrival
297.2 ps mean and 65.6 ps spread at SS, no slew or capacitance miss,
utilisation 60.9% routed. The stock final report's hold figure (-0.57 ps)
comes from reading one SPEF for both corners.

``signoff run signoff/lpm_fe.toml -D variant=r1 --record`` at commit
92f35dc gave **SIGNOFF PASS** with 27 checks passed (``fe-route-2/signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - fe-route-1 (first pin plan)
     - fe-route-2
   * - setup at SS
     - -7.33 ps
     - +15.3 ps
   * - hold at FF
     - +3.1 ps
     - +4.2 ps
   * - clock-pin slew at TT
     - 95.4 ps, 11 pins over 60
     - 32.6 ps
   * - port-register skew at SS
     - 37.9 ps
     - 25.3 ps
   * - slew misses
     - 42
     - 0
   * - IR drop VDD / VSS
     - 
     - 1.70% / 1.50%

The front end's drop is above the planned 1.5% share of a partition and
within the 3% limit of a level. The layout was built in steps while the slew
margin was added to the settings (before the clock step, after placement's
resizing); its synthesis is byte-identical to that of the frozen RTL, but a
clean rebuild has not been shown to give the same layout. A placement of the
frozen RTL with today's settings (variant ``syn``) measured 52.4% utilisation,
3.4% SLVT and boundary registers within 13.7 um.
