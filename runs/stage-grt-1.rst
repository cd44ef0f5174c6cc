stage-cts-1 and stage-grt-1: the stage's first tree and global route
====================================================================

Variant ``be1`` of ``lpm_stage``: the placement of stage-place-8 (120.042 x
135 um, 53.2%) with the back-end settings of ``flow/lib/backend.mk``. Lines in
``stage-cts-1/backend.txt`` and ``stage-grt-1/congestion_summary.txt``.

stage-cts-1: clock tree and repair
----------------------------------

The scan-enable port reached 3,840 SE pins through one buffer. A second level
of 121 buffers, each at the centre of its loads, and 4 above them left no pin
over its slew limit. Repair after the tree::

    before repair: slow setup -36.2, hold -57.8; fast hold -47.1; 1,001 endpoints failing hold
    after repair:  slow setup  -5.8, hold +14.8; fast setup +183.5, hold +14.4
    slow  clk flops 3811: mean 299.2, least 279.7, most 338.8, spread 59.1

Cells 8,357.1 um2 with the banks, 54.2%.

stage-grt-1: global route, stopped with congestion
--------------------------------------------------

After 30 extra iterations (2 h 32 min) the router gave up (GRT-0116)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      272829     158795   58.20%      18 /  2 / 2805
    M3      363166     216839   59.71%       0 / 21 / 3988
    M4      277975     153920   55.37%      17 /  1 / 4089
    M5      328376      83305   25.37%       1 / 13 / 2212
    M6      262422     131298   50.03%       8 /  0 / 1276
    Total  1504768     744157   49.45%      44 / 37 / 14370

Every overflowing g-cell lies within 13 um of the west edge, between 30 and
100 um up, the span of the ring-in and return pins. The cells within 13 um of
that edge fill 90 to 92% of each 10 um of height between 50 and 90 um (cells,
buffers and taps over the strip's area, from ``4_cts.odb``). The ring-in
registers were confined to the strip level with the centre band, the return
registers to the whole strip, and the return pins were centred like the ring
pins, so that both register sets crowded the band's end of the strip.

Fix
---

The return bus leaves the centre of the edge: its lower half takes the M6
slots from the bottom of the edge up and its upper half those from the top
down, beside the bank rows, and crosses the banks on M6 (the banks block M1
to M4 only). The return registers are confined beside the bank rows, each
half next to its pins, and the ring registers to the band and 4 um beyond it.
The front end's ``ret_in`` pins move with them, so that the partitions still
connect straight across their channels. A global route of the new placement
(``3_place.odb`` of variant ``r1``, five congestion iterations, no repair)
found no overflow, at 33.6% of the derated tracks.

Not checked here: the new pin order at the top's east margin, where stage 3's
``ring_out`` turns into its ``ret_in``, now needs jogs of up to about 45 um.
