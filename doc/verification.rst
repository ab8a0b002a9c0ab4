Verification plan
=================

The top-level testbench ``sample_queue_tb`` places the block as instance
``dut`` among models of its neighbours and checks every output port against a
reference model. Both were written from the sample queue interface document,
not from the RTL. One build serves twelve runs, each chosen by a ``+test=``
argument, and each run ends with ``BENCH PASS`` or with one or more
``BENCH FAIL`` lines that name the port, the time and what was expected.

Running the bench
-----------------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
from the project root once for each entry of the bench's plusargs in
``design.json``, with ``+period_ns=1`` added last. For your own runs, build
the same files with ``--timescale 1ns/1ps`` and a model of the ICG cell, then
start the binary with, for example, ``+test=spill +period_ns=1``. An optional
``+seed=N`` changes the random stream. The bench also runs in the project's
four-state simulator (see ``tools/``), where an unknown control output after
reset fails the run.

``make check-random-start`` runs every run on the RTL from three random
two-state starts of the design. The RTL assertions judge nothing until their
domain's first reset has acted, so each of them is enabled in every run from
any start and must stay silent. Its self-test removes that guard from the
bucket-count assertion of ``control_registers``, which then fires.

``+period_ns`` sets the ``clk_core`` period. ``clk_axi`` runs at twice that
period with its rising edges on those of ``clk_core``, and ``clk_sensor`` at
ten times it, started at an offset that is not a whole number of core periods
and differs from run to run.

The twelve runs take about 8 seconds together in Verilator on the RTL.

Files
-----

=========================== ===================================================
File                        Contents
=========================== ===================================================
``sample_queue_tb.sv``      clocks, resets, the design, port monitors and the
                            twelve runs
``sq_bench_pkg.sv``         record layout, register map, failure reporting
``sq_reference_pkg.sv``     the reference model and scoreboard
``resolve_source_pkg.sv``   tiles, credits and directed beats for resolve
``resolve_model.sv``        resolve: ``in_*`` driver, 16 slot credits
``texture_unit_model.sv``   texture unit: ``smp_ready``, in-order results
``tile_consumer_model.sv``  tile consumer: ``tile_ready``
``spill_store_model.sv``    L1 spill store: ``spill_ready``, refill beats
``axi_master_model.sv``     AXI4-Lite master with skewed address and data
=========================== ===================================================

Every partner model drives its outputs just after a rising edge and samples
at the edge, and every ready follows a policy that a run sets: always high,
toggling, random with a given percentage, or held low. Payloads carry random
bits while their valid is low. Resolve, the texture unit, the tile consumer
and L1 are reset by ``rst_core_n`` together with the block, and the AXI
master by ``rst_axi_n``. They leave reset so that they drive a beat in the
first cycle after the block does.

Reference model
---------------

The model tracks each of the 1,024 pixels of the 16 slots by slot, quad and
lane, and keeps the records in the block as lists per texture and lane in
append order. At each ``clk_core`` edge it checks the following.

- Every record accepted at ``in_*`` or ``refill_*`` leaves exactly once, at
  ``smp_*`` or ``spill_*``, on its own lane and with its fields unchanged.
  Each one that leaves is the oldest of its texture and lane. A refill beat
  accepted in the same cycle as an ingest beat is taken as appended first.
- Sample beats have at least one lane, at most two while throttled, and the
  tag sequence of the beat count since the core reset. A batch holds one
  texture, at most 32 samples and at most 8 a lane, and ends with
  ``smp_last``.
- A spill beat leaves at least one record of its texture and lane behind,
  and comes only if some lane had fewer free pages than ``low`` since the
  spill port was last idle for 64 cycles. A spill episode ends on a page
  boundary in every lane it moved records in. The model knows where a list's
  pages start while its texture has kept one bucket since a record arrived
  with nothing of that texture queued, no batch of it open and none of its
  records gone for 16 cycles (a new bucket), and it counts the records taken
  from the head since then. ``refill_ready`` is high only
  while every lane has more free pages than ``high``. Free pages are bounded
  from the queued records, with slack for empty tail pages and for the
  pipelines.
- Each result is kept at the slot, quad and lane of its tag. Tiles leave in
  the order in which their last result arrived, those finished by one result
  beat in ascending slot order, with quads 0 to 15 and the returned data.
  ``in_credit_valid`` is high exactly in the cycle after a tile's last beat.
- The counters are kept as a range. A read must fall between the count a few
  cycles before the read was accepted and the count when its data arrived,
  so a read of an idle block must match exactly. ``TAG_ERRORS`` counts the
  result beats whose sequence the texture unit was told to corrupt.

The monitors also check, in every cycle:

- each ready and valid of a domain is low from the fourth edge of its clock
  after its reset falls to the third edge after it rises,
- ``tex_ready`` is high whenever the core is out of reset,
- the block holds each offered beat and its payload until it transfers
  (``smp_*``, ``tile_*``, ``spill_*``, AXI responses),
- no control output and no payload of a valid beat is unknown,
- AXI responses are ``OKAY`` or ``SLVERR`` and come only for an accepted
  request,
- in the workload and the weights run, ``smp_valid`` is high in every cycle that follows four cycles of
  ``smp_ready`` high while a record appended 12 or more cycles before is
  still queued, unless a spill beat came within 16 cycles of it.

Register reads are checked against the register values the model holds,
with unused bits 0. ``STATUS`` and ``SENSOR_CODES`` are checked where a run
knows their value. A run waits for the temperature code to show in
``SENSOR_CODES`` before it expects the throttle to follow it, and counts the
cycles in between as possibly throttled.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Run
     - Drives
     - Checks beyond the model
     - Review
   * - ``workload``
     - Tiles of 64 pixels sent quad by quad, three textures a tile from a
       drifting set, results after 12 to 24 cycles, every ready high.
     - Records and samples a cycle over 2,400 steady cycles, printed as
       ``FIGURE ingest_records_per_cycle`` and ``FIGURE
       drain_samples_per_cycle``, each at least 3.98, ``in_ready`` high
       throughout, no spill, no idle cycle at ``smp_*`` with a record
       waiting. Counters read during traffic.
     - R3
   * - ``latency``
     - Twelve single beats into an empty block, each lane mask once.
     - Every record is accepted at ``smp_*`` exactly 8 cycles after ``in_*``.
       Prints ``FIGURE latency_cycles``.
     -
   * - ``backpressure``
     - Random lane masks, quad order and textures per pixel, empty beats,
       gaps on ``in_valid``, ``tex_valid`` and ``refill_valid``.
       ``smp_ready``, ``tile_ready`` and ``spill_ready`` random, toggling and
       held low in turn. Four tiles finished by one result beat, one in each
       lane.
     - Spills occur. The four tiles leave in ascending slot order.
     - S4
   * - ``buckets``
     - Eight textures in turn, one quad a cycle from power-up, so that pages
       are read as they fill, with two pauses of ``smp_ready`` that back
       each bucket up by 8 to 10 records a lane, the first before any bucket
       is freed. Five textures held with
       ``smp_ready`` low. A new texture in every lane of one beat, and in
       lane 3 beside three hits. Then 64 textures until every bucket is in
       use, twice, so that every bucket is freed and taken again, the second
       time with 10 quads for each texture from the 15th to the 26th. A second record of a texture 0 to 12
       cycles after the first, in five lane patterns, some beside records of
       another texture. Seven records a lane in each of 24 buckets with the
       textures in turn, and two more beats of a texture as its list starts
       to drain. Every one of 24 textures sent again in the cycle after its
       sample leaves, after 0, 1 and 2 idle cycles. One-beat buckets back to
       back. One texture over 40 tiles with ``smp_ready`` random, high and
       toggling.
     - ``STATUS.buckets_in_use`` is 5, then between 24 and 48 while ingest
       stalls, then 0. The second record leaves within 10 cycles. Ingest
       never stalls while each of 24 textures has its bucket.
     - R1, R2, R3, S1
   * - ``spill``
     - First, three spill episodes sized to two pages, with the fewest free
       pages of any lane found from ``refill_ready`` by a search over
       ``HIGH_WATER``. All 16 slots sent with ``smp_ready`` low. ``spill_ready`` toggling and
       held low with marks 60 and 80. Marks 100 and 112 with ``smp_ready``
       toggling and refills returned at once, then marks 48 and 96. Marks 64
       and 65, so that episodes last a page or two, with ``spill_ready``
       random. Last, with ``smp_ready`` low and refills held, eight one-quad
       textures, then 10 and 24 quads of two more, and marks 112 and 127.
     - Ingest takes all 16 slots without deadlock and spills on the way.
       ``STATUS.spilling`` is 1 while a spill beat waits. Samples go on while
       ``spill_ready`` is low. Every spilled record returns. In the last
       part the texture of 24 quads spills first, and every texture moves
       the same even number of records in each lane. An episode of two pages
       moves exactly 4 records a lane, and the 3 left behind leave at
       ``smp_*``.
     - R6, R10
   * - ``throttle``
     - Full-rate traffic with the temperature code above, at and below
       ``TEMP_LIMIT`` and the limit moved both ways. Pairs of
       ``SENSOR_CONTROL`` writes back to back, then the sensor disabled.
     - At most two lanes a beat while throttled, more again after.
       ``SENSOR_CODES`` carries the code plus trim and the voltage.
       ``SENSOR_CONTROL`` reads busy right after a write, also after a
       ``TEMP_LIMIT`` write that follows it, and the codes hold
       while the sensor is disabled. ``THROTTLE_CYCLES`` against the model.
     - R8
   * - ``registers``
     - Reset values, unlisted and read-only addresses, 40 writes with random
       strobes and address bits 1:0, each followed by a read of all six
       writable registers, water-mark and age-limit edge cases,
       counter loads with strobes, a counter write during traffic, a read and
       a write of one register together, three corrupted result sequences.
     - Every response and value against the model. A read taken with a
       write in the same cycle returns the old value.
     - R5
   * - ``weights``
     - Two backlogged buckets of weights 1 and 8, then 1 and 16 with
       ``AGE_LIMIT`` 40 and 65535, then a workload with mixed weights. One
       texture in each of 24 buckets, sent two cycles apart with
       ``AGE_LIMIT`` 16, twice.
     - Exactly 8 batches of weight 8 between two of weight 1. With the age
       limit at 40 the light bucket waits at most 56 cycles, at 65535 it
       waits for 12 to 21 heavy batches. At least 3.9 samples a cycle. No
       idle cycle at ``smp_*`` with a record waiting. The 24 aged batches
       leave in the order their textures were sent.
     - R5
   * - ``reset_core``
     - Traffic on every port with backpressure, three core resets of 40 to 66
       cycles at different phases, one of them while ingest is stalled with a
       beat waiting, accesses to core registers in reset, the last reset with
       the sensor disabled.
     - ``SLVERR`` and 0 in reset, AXI registers kept, ``SENSOR_CODES`` 0
       after the reset, a beat in the first cycle after, every credit back.
     - R9, S3
   * - ``reset_axi``
     - Traffic and throttle, three AXI resets of 8 to 18 cycles during a
       skewed write, a read in the first cycle after.
     - AXI registers at reset values, throttle released, ``sensor_busy`` 1
       right after the reset, then 0, and the codes held with the sensor
       disabled again. Core traffic unbroken.
     - R8, S3
   * - ``reset_sensor``
     - Throttled traffic, six sensor resets of 8 to 25 cycles started 0 to
       37 ns into a control transfer, a control write during each. Then two
       sensor resets with no control write.
     - ``sensor_busy`` 0 and the write accepted at once in reset, codes
       invalid and throttle released, the new trim in the codes after.
       Without a write the codes return with the trim of the register,
       which only the request on leaving reset can bring back.
     - R8
   * - ``reset_min``
     - Power-up and 32 resets at the minimum lengths (40 core, 8 AXI, 8
       sensor cycles), each domain alone and all together, started 0 to 45
       ns into a control transfer, the sensor clock phase shifted.
     - Recovery of the control word, the codes and the throttle, a beat and a
       read in the first cycle after, tiles complete.
     - R7, R8, R9, S3

Limits of the checks
--------------------

Some rules of the interface are checked only in part, because the ports do
not show the state they depend on.

- The bucket a spill takes and the number of pages it moves are checked
  only in the last part of the spill run, where the backlog is known. In
  other traffic only the page boundary at the end of an episode is checked,
  and only for lists whose bucket is known to have lived since a new
  allocation.
- The idle check at ``smp_*`` runs only in the workload and the weights
  run. Elsewhere the RTL can leave single idle cycles while a record waits,
  when ingest writes the link word that a page crossing reads in two
  consecutive cycles. The interface document allows exactly that case under
  Drain scheduling, and the check does not excuse it yet.
- Free pages are known only within a few pages, so the water-mark checks
  carry that slack.
- The cycle in which an AXI write reaches a counter is not visible, so a
  write that meets an increment is checked against a range.
- Aging order is checked for buckets that pass the limit two cycles apart.
  Among buckets that pass it within a few cycles of each other the order is
  free, and a run with textures one cycle apart showed that they leave in
  bucket order (the bucket allocated a cycle later, with a lower number,
  left between the two allocated together). The interface document states
  that rule.
- At the end of every traffic phase the block must hold no page, which is
  read from ``refill_ready`` with ``HIGH_WATER`` at 127.
- Sensor codes are compared only after they have reached ``SENSOR_CODES``,
  not within the four ``clk_sensor`` cycles that the interface allows.

Planted faults
--------------

Sign-off plants two faults of the block's own hazards, each in a copy of the
project, and passes only if a check that passes on the clean design fails on
the copy. The patches are kept in ``tests/cases/faults/``.

=========================== ============================================ ==============================
Fault                       Patch                                        Caught by
=========================== ============================================ ==============================
``link_read_not_held``      The link read is no longer held while a      ``bench``: the register-file
                            masked write meets its word. The design's    model stops the run on a read
                            own assertion on that collision is removed   and a write of one address
                            too, as a netlist has none.
``code_request_one_flop``   The code request reaches the core domain     ``crossings``: the first stage
                            through one flop instead of a two-flop       feeds logic, not a second flop
                            synchronizer.
=========================== ============================================ ==============================

The hold of the link read is reached by eight of the twelve runs. The table
gives the link reads and the new reads held for a clashing write, counted in
a copy of the RTL with counters added.

================ ========== ====================
Run              Link reads Reads held
================ ========== ====================
``backpressure`` 2,384      72
``buckets``      2,112      56
``spill``        7,934      125
``throttle``     7,138      138
``registers``    632        20
``reset_core``   1,837      27
``reset_axi``    2,577      26
``reset_sensor`` 2,485      108
``workload``     0          0
``latency``      0          0
``weights``      1,116      0
``reset_min``    0          0
================ ========== ====================

With the fault planted the same eight runs stop in the model, and the other
four pass. The workload run never reads a link, because its lists stay so
short that a head leaving its page always lands on the tail page or takes the
link as it is written. Keep at least one run with backlogged lists if you
change the bench.

A crossing needs no layout, so the crossing fault synthesizes its copy again
and writes the unplaced netlist as that copy's final DEF (``make
netlist-def``). The fault check took 8 minutes with two jobs, and 28 minutes
on a heavily loaded machine, most of it in the two bench builds and the two
crossing searches.
