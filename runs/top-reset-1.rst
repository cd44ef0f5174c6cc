top-reset-1: the mended top laid out at both grades
===================================================

Working tree of /work/main, from commit df617c2 (the reset mends) to
c489fe3 (the tops' rounds), with ``build/`` a link to an empty cache folder
at the start, on 15 cores. Every figure here is from this run's logs,
reports and sign-off folders; the files of ``top-reset-1/`` hold the
lines quoted.

Partitions
----------

``make signoff-eco-fe signoff-eco-stage`` at each grade, both grades side
by side (four plain builds of 7 threads at once, so each took longer than
in a release run: 2 h 55 min for grade g1125's partitions and round, 3 h
36 min for grade g125's). Every database came out with the recorded bytes
(``partition_hashes.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - databases
     - compared with
   * - stage r4, front end r4
     - ``3_place``, ``4_cts``, ``5_2_route``, ``6_final`` equal file for file
     - ``flow/release-1.0.sha1`` (``make check-start-fe`` printed each)
   * - front end r5 (round)
     - ``eco_2_place`` 72daace7a2d4, ``6_final`` b4a80f4f55d5
     - release 1.1's (runs release-1.1, release-1.1b)
   * - stage g125
     - ``5_2_route`` 41731b70801d, ``6_final`` 4030326b4126
     - g125-route-1's (run release-1.2a's record)
   * - front end g125, g125e (round)
     - g125 equal to ``flow/g125-start.sha1`` file for file; g125e
       ``eco_2_place`` f69f15aba85a, ``6_final`` ad8dac729a18
     - g125-route-1's (rehearsal-1.2's ``eco_databases.txt``)

Sign-off of each partition (``make signoff-lpm_stage``, ``signoff-lpm_fe``
at each grade, ``SIGNOFF_JOBS=4``, record compared): ``lpm_stage`` 29
checks, ``lpm_fe`` 30 (frozen), ``lpm_stage-g125`` 29, ``lpm_fe-g125`` 30
(frozen), each SIGNOFF PASS (``signoff_*.txt``), with the recorded
figures (front end r5: setup +16.9 ps, hold +5.3 ps, port skew 28.2 ps;
g125e: +10.1, +3.7, 27.5 ps).

The top
-------

Each grade's top is built by the plain flow on the grade's release
partitions (``make build-top``: t13 on r4 and r5, g125t on g125 and g125e),
then by an ECO round.

1. First t13 (commit 353ae8c): after global route one endpoint missed
   setup by 393.9 ps at SS, ``u_queue.read_stopped`` into the first stage
   of its new synchroniser into ``hclk``, timed as a clk-to-hclk path: the
   SDC did not list that synchroniser among the crossings. Stopped (its own
   process group); the SDC now lists it (commit 7da6f1e) and the top was
   made again from synthesis.
2. Second t13: routed, final report setup +51.5 ps at SS and hold +5.7 ps
   at FF, but the core reset's synchroniser register
   ``u_core_reset_sync.meta_n`` arrived 50.4 ps after the ``clk`` mean at
   SS (the port-register window is 44.4 ps), since the clock step moved
   only the key, result, AHB and scan ports' registers. The clock step now
   takes the resets' synchronisers as port registers too (commit 904a8e1);
   t13 and g125t (then routing) were made again from their clock step.
3. t13: final report setup +47.5 ps at SS, hold -2.2 ps at FF
   (``u_stage3`` ``ring_out[11]`` into result lane 0's ``res_leaf[11]``),
   port registers within 35.5 ps (the core reset's synchroniser +30.8 ps).
   Round t14 (margins only: hold 0, slew 5%): cells added 2 (hold buffers),
   nets rerouted 4; final report setup +47.5 ps, hold +1.1 ps.
4. g125t: after global route setup -41.2 ps at SS (``key0_vld`` into
   ``u_fe``, as in the grade's earlier top); final report setup -17.2 ps,
   hold -7.0 ps at FF. Round g125u: two BUFx12f at ``u_fe/clk`` (the earlier
   round put three), then repair: cells added 4, nets rerouted 7; final
   report setup +11.4 ps, hold +0.5 ps, port registers within 27.9 ps.

Each round's record (``eco_t14.tsv``, ``eco_g125u.tsv``) names the cause of
every added cell and gives each clock's mean arrival and the port-register
window before and after; the rounds' own lines are in ``eco_lines_*.txt``.

Sign-off of the tops
--------------------

``make signoff-lpm_top SIGNOFF_ARGS=--record`` at each grade (ECO
configurations, ``[frozen]`` against t13 and g125t), ``SIGNOFF_JOBS`` 8
and 6, side by side (``signoff_lpm_top*.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lpm_top`` t14
     - SIGNOFF PASS, 30 checks (lock, frozen, levels); record written
     - setup +47.5 ps, hold +1.1 ps, port-register skew 35.4 ps, clock-pin
       slew 26.6 ps, worst slew 310.8 ps at SS (``_3786_/Y``), IR drop
       1.74%, power 307.9 mW; frozen: cells added 2, nets rerouted 4
   * - ``lpm_top-g125`` g125u
     - SIGNOFF PASS, 30 checks (lock, frozen, levels); record written
     - setup +17.8 ps, hold +0.5 ps, port-register skew 27.9 ps, clock-pin
       slew 27.6 ps, worst slew 291.8 ps at SS, IR drop 1.69%, power
       334.2 mW; frozen: cells added 4, nets rerouted 8

``runs/signoff.csv``'s top rows of both grades now hold these runs'
figures.

Own checks
----------

``make signoff-own`` at grade g1125 (``own_checks_g1125.txt``,
``flat_g1125/``): every chain of every level flushes; ``xcheck`` passes;
SLVT 7.4%, 3.0%, 6.9%; channels 6.102 um. Flat timing closes at SS in both
modes and at FF in ``shift``; every hop closes (least hop setup +114.4 ps,
``top_s3`` at SS; least hop hold +3.2 ps, ``s3_top`` at FF); worst slew
315.3 ps at ``u_stage3/hold9066/A``, no pin over its limit. At FF in
``func`` the worst path of all, ``scan_in[0]`` into ``trunk_cmd[67]/SI``,
the top's first scan register, holds by -0.8 ps against the flat session's
clock reference (the top's own sign-off reads +1.1 ps at worst against its
own): the class of Implementation review E3, which release 1.1's round
mended with a delay cell. The target exited with status 2. Not mended in
this run.

``make signoff-own SPEED_GRADE=g125`` (``own_checks_g125.txt``,
``flat_g125/``): exit 0. Every chain flushes; ``xcheck`` passes; SLVT
7.6%, 3.0%, 6.9%; channels 6.102 um; flat timing closes at SS and FF in
both modes (least hop setup +23.8 ps and least hop hold +2.8 ps, both the
key inputs' ``port_fe``; worst path of all +17.5 ps setup at SS, +0.5 ps
hold at FF; worst slew 317.2 ps inside the front end).

Not made in this run: the hand-off views and notes from t14 and g125u,
the IR maps, and the delay cell for t14's flat ``scan_in[0]`` hold.
