top-place-2: the top against the partitions' final outlines
===========================================================

The partitions grew to 97.632 x 135 um (front end) and 120.042 x 135 um
(stage) once their scan flops were counted (stage-place-8, fe-place-7). The
top was synthesised again, with one config station a partition kept apart,
and floorplanned and placed against views written from the partitions'
placed databases.

Figures (``floorplan.txt``, ``channels.txt``, ``synthesis.txt``,
``own_paths.txt``)::

    die 613.440 x 150.144 um
    channels 6.048 6.102 6.102 6.102 um, west margin 4.320, east margin 6.966
    standard_cells 3410, flops 1340, clock_gates 15
    worst own path, clk to clk   res_vld of result lane 3    +174.3 ps
    worst output                 res3_tag[7]                 +240.2 ps
    worst input                  ahb_* into the slave        +1061.0 ps

The flop count rose from 1,020 to 1,340 with the five stations kept. The
flow's own report gives a worst slack of -2,532 ps: those paths run into and
out of the partitions, whose views from placement see an unbuffered clock net
(2.9 to 4.4 ns of latency), so they are not judged until the partitions have
their clock trees. The top's own paths were timed by ``own_paths.tcl``
(registers of the top only, placement parasitics, ideal clocks, SS).

Not done in this run: the scan hooks at the top (its flops are still
DFFHQN), the clock tree, routing.
