Timing constraints
==================

Each level has one SDC file in ``constraints/``, in ps and fF as the ASAP7
libraries need: ``lpm_top.sdc``, ``lpm_fe.sdc`` and ``lpm_stage.sdc``. One
file serves both modes. It reads the mode from the Tcl variable
``SIGNOFF_MODE``, else from the environment variable of that name, and takes
``func`` when neither is set, as the flow does. The sign-off configurations in
``signoff/`` name the same file for both of their modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk`` (top only)
     - ``scan_en``
   * - ``func``
     - 888.9 ps
     - 2500 ps
     - 0, by case analysis
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1, by case analysis

Clocks
------

``clk`` is the core clock at every level and ``hclk`` the fabric clock, which
only the top has. Setup uncertainty is 27 ps on ``clk`` and 75 ps on
``hclk``, and hold uncertainty is 8 ps on both. These are the figures of the
Aoudad-LPM requirements (Targets), and they apply in both modes. Clocks are
ideal until the tree is built; once the flow or sign-off sets
``clock_tree_built``, the SDC propagates them.

On-chip variation is a derate of 5% early and late, on cell and net delays.
The two SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) have only a
typical Liberty view, so their cell delays take 10% instead. At the top the
partitions are read through their own timing views, which rest on those SRAM
views, so the partition instances take 10% as well. Every figure that rests
on these views is an estimate.

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and every
output drives 4 fF. The flow can set ``VIEW_SDC=1`` when it writes a
partition's timing views, which leaves the driver off the clock port, because
``write_timing_model`` would otherwise add that driver's delay to every arc of
the view.

Port budgets
------------

A budget is the share of the period that lies outside the level. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``), which is the ideal clock edge before the tree is
built. Every minimum delay is 0.

Top level:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``key*_vld``, ``key*_key``, ``key*_tag``, ``key*_tsel``, ``key*_af``
     - ``clk``
     - 400 ps in
     - 5500 ps
   * - ``key*_crd``, ``key*_rdy``
     - ``clk``
     - 400 ps out
     - 5500 ps
   * - ``res*``
     - ``clk``
     - 445 ps out
     - 5500 ps
   * - ``ahb_*``
     - ``hclk``
     - 1100 ps in and out
     - 5500 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` (chains 0, 2 to 6)
     - ``clk``
     - 55%: 489 ps
     - 5500 ps
   * - ``scan_in[1]``, ``scan_out[1]`` (top fabric chain)
     - ``hclk``
     - 55%: 1375 ps
     - 5500 ps
   * - ``rst_n``, ``hresetn``
     - none
     - asynchronous, see Exceptions
     - as ``func``

The key, result and AHB budgets are the specification's. The scan ports carry
no functional data, and the constraints give them 55% of their chain's clock
period in both modes, as at the partitions, rather than cutting them.

Partitions: every partition port meets a register at the edge of the
partition on one side and at the edge of the neighbour or in the top's
stations on the other. Each side takes 45% of the period for its own
clock-to-output or setup and its wire to the edge, and the outside gets 55%.
This holds for the ring, the return bus, the config bus, ``fence_done``,
``rst_n`` (synchronous at a partition, since the top's reset synchroniser
drives it) and ``stage_id``. ``stage_id`` is a strap, but the four stage
instances are strapped differently, so it is timed as an ordinary input and
not held by case analysis.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``lpm_fe`` key inputs and ``key*_crd``, ``key*_rdy``
     - 400 ps, the top's west budgets
     - 5500 ps
   * - every other port of ``lpm_fe`` and ``lpm_stage``, scan ports included
     - 55%: 489 ps
     - 5500 ps

The table gives the maximum delays. The minimum delays are 0 against the
mean clock arrival, except at the partition hops below.

Partition hops
--------------

The ring and the return bus run from a register at one partition's edge to a
register at the next partition's edge. With a minimum input delay of 0, hold
repair assumed that the neighbour's register launches at the mean clock
arrival with no clock-to-output delay at all. In the stage's first route that
padded ``ring_in[125]`` with four hold buffers, 312 ps at SS, and the path
missed setup by 36 ps, while the same path read +104.6 ps of hold in flat
timing (stage-route-1, top-route-1).

The minimum budgets now come from the routed partitions' fast views
(front end and stage of run r1):

* The earliest output of a hop, at FF with the smallest load of the table,
  leaves 36.4 ps after the partition's mean flop arrival (the stage's
  ``ret_out``; ``ring_out`` 39.0 ps, the front end's ``lane_out`` 36.8 ps).
* The top holds each partition's mean arrival within 16.3 ps of the others
  (top-route-1), so a neighbour's mean may be 16.3 ps early.
* An input may therefore count on 36.4 - 16.3 = 20.1 ps after its own mean.
  The minimum input delay is taken as 17.8 ps (2% of the functional period).
* An output must then not leave before 17.8 + 16.3 = 34.1 ps after the mean.
  The minimum output delay is taken as 35.6 ps (4%), set as -35.6 ps.

Both figures are times, the same in ``func`` and ``shift``: the shift clock
runs on the same tree, and a share of the 10 ns shift period would ask for
400 ps at the outputs. Flat timing of the final databases checks every hop
with its real registers and wires at both corners.

.. list-table::
   :header-rows: 1

   * - ports
     - minimum input delay
     - minimum output delay
   * - ``lpm_stage`` ``ring_in``, ``ret_in``; ``lpm_fe`` ``ret_in``
     - 17.8 ps
     -
   * - ``lpm_stage`` ``ring_out``, ``ret_out``; ``lpm_fe`` ``lane_out``
     -
     - -35.6 ps
   * - every other port
     - 0
     - 0

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC. There
is no clock group and no false path that covers a setup check.

``scan_en`` is held by case analysis, at 0 in ``func`` and 1 in ``shift``, at
every level. The flow can set ``SCAN_EN_FREE=1`` to leave it free, so that its
hold repair also sees the shift paths; sign-off never sets it.

At the top, ``rst_n`` and ``hresetn`` are asserted asynchronously into the two
reset synchronisers (``u_core_reset_sync``, ``u_fabric_reset_sync``) and
released through them. Each has a ``set_max_delay -ignore_clock_latency`` of
one period of its own clock (888.9 ps and 2500 ps in ``func``), which keeps
the wire to the synchroniser short, and a ``set_false_path -hold``, since the
release is retimed by the synchroniser and the removal check does not apply.
``hresetn`` also reaches the AHB slave's gate that holds ``ahb_hreadyout``
high in reset (Top level, AHB slave); the same bound covers that path, and
no register loads from it.

The paths between ``clk`` and ``hclk`` are of three kinds, each bounded by a
``set_max_delay -ignore_clock_latency`` of the shorter period (888.9 ps in
``func``) with a ``set_false_path -hold``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - why the bound is enough
   * - ``hclk`` registers
     - first stages of ``u_queue.u_write_pointer_sync``, ``u_write_request_sync``, ``u_write_ack_sync``
     - the write pointer is Gray coded, so with a skew below one period it changes by one bit at a time at the synchroniser; the flush request and acknowledge are levels
   * - ``clk`` registers
     - first stages of ``u_queue.u_read_pointer_sync``, ``u_read_request_sync``, ``u_read_ack_sync``, ``u_ahb.u_fence_done_sync``, ``u_ahb.u_fence_forgotten_sync``
     - the read pointer and both fence counts are Gray coded; the request and acknowledge are levels
   * - ``u_queue.memory`` (written on ``hclk``)
     - ``clk`` registers
     - a word is read only after the write pointer that covers it has passed two synchroniser stages, so it is stable for at least one ``clk`` period before it is sampled

The hold checks of these paths are cut because the synchronisers resolve the
arrival time and the queue words do not change while they are read. The
top's SDC finds these registers by their flat names (``u_queue.memory*``,
``*_sync.meta*``), so synthesis must keep register names from their output
wires, as the flow's synthesis script does.

The partitions have no clock crossing and no exception but the case analysis.

Sign-off settings
-----------------

Each ``signoff/NAME.toml`` includes the locked ``NAME.limits.toml`` and adds
what the limits leave out: the two modes, the port budgets of the tables above
(at the top for the scan ports, the clock ports and the resets, and for every
port in ``shift``), the macros with the project's behavioural models
(``rtl/macro/fakeram_256x64.sv``, ``rtl/macro/fakeregfile_64x64.sv``), the
scan ports as inserted after synthesis with ``scan_en`` held at 0, and at the
top the hardened partitions and the crossing schemes. A partition is tested
where it stands, by the top's testbench (``dut.u_fe``, ``dut.u_stage0`` to
``dut.u_stage3``).

The top reads each partition as a hardened block: its LEF and a Liberty view
for each of the slow, typical and fast corners in ``build/flow/lpm_top/views``
(the ``views`` entry of ``[vars]``), and its GDS from the partition's own
flow.
