top-grid-1: the top's drop taken apart on the routed t8 database
=================================================================

The top of the first full pass failed IR drop at sign-off: 4.87% on VSS and
4.28% on VDD, worst at the front end's supply pins (top-route-1). Sign-off's
own drop analysis of that run (the per-rail scripts that ``signoff run``
writes under ``build/signoff/lpm_top/ir``, unchanged except for the database
and the feed points) was rerun on copies of the routed database whose
grid was changed by the scripts in ``top-grid-1/``: ``widen.tcl`` widens the
M8 and M9 straps in place, ``m7.tcl`` adds M7 pairs between the existing ones
where they cross a partition's M6 straps and an M8 strap (with vias to both),
and ``bumps.tcl`` writes feed points for a bump array on the database's M9
straps. These are experiments on one database, not layouts that route; the
figures compare grids under one model. Lines in ``top-grid-1/drops.txt``.

The worst node sits on a partition's M6 strap between two M7 vias. Its
current comes up through the 0.288 um M6 strap (1.3 ohm/um), the M7 straps,
and the M8 and M9 mesh to the bumps.

.. list-table::
   :header-rows: 1

   * - case
     - grid
     - VDD
     - VSS
   * - e0
     - t8 as routed
     - 4.28%
     - 4.87%
   * - e1
     - M8 and M9 twice as wide
     - 3.36%
     - 3.72%
   * - e2b
     - M8 and M9 three times as wide, feed points on every strap under a pad
     - 2.93%
     - 2.83%
   * - e3
     - e2b with bumps 18.9 um apart in y
     - 2.59%
     - 2.54%
   * - e4
     - e2b with M7 pairs at 2.7 um over the partitions
     - 1.99%
     - 1.67%
   * - e5
     - e4 with bumps 18.9 um apart in y
     - 1.68%
     - 1.42%
   * - e6
     - e2b with M7 pairs at 1.8 um over the partitions
     - 1.84%
     - 1.73%

pdngen allows at most 2 um on M8 and M9 (PDN-0107 at 4.4 um), so the grid
adopted in ``flow/lpm_top/pdn.tcl`` doubles the M8 and M9 pitch at 2 um
instead (37% of each layer for each rail, near case e2b) and puts M7 pairs at
2.7 um over the partitions (e4). M7 at 1.8 um gained little over 2.7 um
(e6), and would take two thirds of M7 over the partitions; denser bumps
gained less than the grid and were not adopted.

The adopted grid was built by the flow's own floorplan of the top on the r1
partitions' views (variant pdntest, not routed) and analysed in the same way,
with the partitions' power of top-route-1 and the top's own cells left out
(about 1 mW): 1.80% VDD and 1.61% VSS at the front end, 0.84 to 0.98% and
0.69 to 0.78% at the stages (case p1). The front end's own drop must then
stay at 1.2% or less, and the partitions' macros got M5 pairs of their own
for that (flow/lib/partition_pdn.tcl). The final figures come from the
sign-off of the rebuilt levels.
