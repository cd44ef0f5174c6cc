release-1.2a: the grade's first release run, stopped by the start check
=========================================================================

The grade's release run of release 1.2: one command in a fresh clone of
commit 327c177, made in the folder beside the locked limits, with
``build/`` a link to an empty cache folder, started first in its session:

.. code-block:: sh

   git clone REPOSITORY aoudad-1.2 && cd aoudad-1.2
   mkdir -p /var/cache/aoudad-1.2/build && ln -s /var/cache/aoudad-1.2/build build
   make signoff SPEED_GRADE=g125 SIGNOFF_ARGS=--release

Started 05:44:44 UTC. It did not reach sign-off of the front end or the
top, and it was stopped at 07:38, during the top's clock step, once the
front end's round had been refused; no verdict of this run stands.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - stage g125, plain flow from synthesis
     - ``3_place``, ``4_cts`` equal to the record (c97dc6a69067,
       6b42bd91042d); ``5_2_route`` 41731b70801d and ``6_final``
       4030326b4126, the same files as the working tree's g125 (run
       g125-route-1)
   * - front end g125, plain flow
     - ``3_place`` and ``4_cts`` equal to ``flow/g125-start.sha1``;
       ``5_2_route`` and ``6_final`` differ (eef4e0e24b3b, 661667b77c62
       against 62c3ee439ad6, 8b01d1c09501)
   * - ``make check-start-fe``
     - stopped the front end's round g125e: "lpm_fe g125 is not the
       database that was signed off" (``check_start.txt``)
   * - top g125, plain flow on the stage's and the front end's g125 views
     - ``3_place`` 06af2c97245d, equal to the list; stopped in ``4_1_cts``

Cause
-----

The front end's databases first differ in ``5_1_grt``, whose step runs the
detailed router's pin access on 7 threads before the global route
(``odb_compare.txt``). The recorded ``5_1_grt`` is 8 bytes longer; both
differ from byte 623,280 on, in lists of object ids in the part of the
database that follows the cell masters' names, and the later databases
differ from the same byte. The part of the step that runs on several
threads ahead of the global route is the pin access, and OpenDB keeps
pin-access points with the masters' pins, so the bytes are taken to be
pin-access data; this was read from the bytes' place, not decoded. Everything else is the same: the step logs of
``5_1_grt`` and ``5_2_route`` equal line for line but for times and folder
names (the router's violation counts in every iteration included), and
the DEF that OpenROAD writes from ``5_1_grt`` and from ``6_final`` is byte
for byte the record's. The router's pin access therefore writes its data
in an order that can change from one run to the next at the same thread
count, while the design it routes does not change. The two release runs
of 1.1 rebuilt every start database with the same bytes; nothing in the
flow makes that certain.

Mend (commit ed017f7)
---------------------

The start lists give, beside the file's digits, the digits of the DEF that
``scripts/def_content.tcl`` writes from each database, and
``scripts/check_start.py`` compares those where the file's digits differ.
The DEF digits were taken from the recorded databases: the working tree's
g125 (run g125-route-1) and the r4 and t11 of the release-1.1b clone, whose
file digits equal the lists'. ``make check-start-hashes`` shows the check
pass a real database whose bytes differ by a block property that DEF does
not hold, and fail one with a cell moved, or DEF digits on a file that is
no database. On this run's front end the check passes by the DEF
(``check_start.txt``, last part).

The release run of the grade is to be made again from a commit with the
mend, in a session of its own, and release 1.1's from the same commit in
another. What was done after the stop in the same clone, with the mended
check copied in, is run rehearsal-1.2.

Files
-----

``check_start.txt``: the start check's lines in this run and with the
mended check on the same databases; ``odb_compare.txt``: the front end's
databases, DEF and logs against the record.
