stage-place-2 and fe-place-1: detailed placement inside the register strips
===========================================================================

With the register strips in place, global placement kept every member inside
its region, but detailed placement failed on both partitions::

    [INFO DPL-0034] Detailed placement failed on the following 33 instances:
    [ERROR DPL-0036] Detailed placement failed.            (lpm_stage)
    [WARNING DPL-0008] Region placement check failed (168).
    [ERROR DPL-0033] detailed placement checks failed.     (lpm_fe)

On the stage, the legaliser treats a region as a fence for every other cell,
so the port buffers that global placement had left next to the pins, inside
the strips, had no legal site within reach. On the front end, the placement
improver moved 168 region members (key input registers among them) out of
their region after legalisation.

Fix: the strips guide global placement only. ``flow/lib/release_regions.tcl``
removes the groups and regions before legalisation (now right after global
placement, see stage-place-4), and legalisation then moves the registers by a
few microns. Both partitions have placed cleanly since, with every boundary
register within 13.8 um of its edge.
