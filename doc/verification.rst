Verification plan
=================

The top-level testbench ``sample_queue_tb`` places the block as instance
``dut`` among models of its neighbours and checks every output port against a
reference model. Both were written from the sample queue interface document,
not from the RTL. One build serves twelve runs, each chosen by a ``+test=``
argument, and each run ends with ``BENCH PASS`` or with one or more
``BENCH FAIL`` lines that name the port, the time and what was expected.
Sign-off takes at most twelve runs, so some directed parts run as phases of
others: the backlog drain in ``weights``, the closing key and the link write
buffer in ``buckets``, the spill that wants more pages than its bucket
holds and the refill and ingest beats taken together in ``spill``, and the
slot credits of tiles whose last beats wait in ``backpressure``. You can also start each alone with ``+test=backlog``,
``+test=close_key``, ``+test=link_buffer`` or ``+test=spill_whole``.

This document describes the verification of release 2.3 at 1.1 GHz. The
bench in ``tb/``, all but the probes file, is locked as it stands for release
2.0, together with the specification's limits. It holds the throttle's
hysteresis, the release field of ``TEMP_LIMIT``, the sensor clock's own
period, the reset minimums of the run's clocks and the directed cases of the
speed grade. Releases 2.2 and 2.3 run it with the patches listed under Bench
patches. Releases 1.0 and 1.1 are verified at their release commit with the
bench as it stood there.

Running the bench
-----------------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
from the project root once for each entry of the bench's plusargs in
``design.json``, with the core period of the design description added last
(``+period_ns=0.909``). For your own runs, build the same files with
``--timescale 1ns/1ps`` and a model of the ICG cell, then start the binary
with, for example, ``+test=spill +period_ns=0.909``. An optional
``+seed=N`` changes the random stream. The bench also runs in the project's
four-state simulator (see ``tools/``), where an unknown control output after
reset fails the run.

``make check-random-start`` runs every run on the RTL from three random
two-state starts of the design. The RTL assertions judge nothing until their
domain's first reset has acted, so each of them is enabled in every run from
any start and must stay silent. Its self-test removes that guard from the
bucket-count assertion of ``control_registers``, which then fires.

``+period_ns`` sets the ``clk_core`` period. ``clk_axi`` runs at twice that
period with its rising edges on those of ``clk_core``. ``+sensor_period_ns``
sets the ``clk_sensor`` period (10.0 ns if not given), which is independent
of the core period. The sensor clock starts at an offset that differs from
run to run and is given, like every delay and stretch of the sensor domain,
in fractions of the sensor period, so that a run at 1.0 ns against 10.0 ns
behaves as it did when the sensor period was ten core periods. Waits for the
sensor codes to hold still are counted in sensor periods and rounded up to
core cycles.

Every reset that the bench applies for its minimum length takes the count
that the rule of the interface document (Clocks and resets) gives for the
run's clocks, so ``reset_min`` tests the minimums of the clock set it runs
at. The run prints the counts it uses.

``make bench-1ghz`` runs the bench at the 1.0 GHz grade's clocks (1.0, 2.0
and 10.0 ns). It writes a copy of the design description with those periods
into a build folder of its own and runs the sign-off bench check on it, so
the clock items check the stated periods there too.

The simulator places edges on a 1 ps grid, so the bench places every core
edge from time 0 rather than from the edge before. The core clock then runs
at a mean of 0.909 ns (the check measures 0.90899 ns) and keeps its exact
ratio to the sensor clock, where half periods of 0.455 ns would make it
0.910 ns. The register-file models compare the times of a read and a write
in real time for the same reason, since at 0.909 ns two edges can fall in
one nanosecond. The sign-off check allows 40 seconds for the twelve runs
together.

Every run ends with summary lines for the register-file clock gates and the
link write buffer (see Probes) and one for the idle check at ``smp_*``::

    clock gates: 20 register-file clocks checked over 9115 cycles, 29243 pulses each with a read or a write, closed in the other 153057 gate-cycles
    link buffer: link reads                  1092   1204   1202   1092   (lanes 0 to 3)
    idle check: 2037 cycles with smp_ready high and a record due, 1 of them idle, the first in cycle 317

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
``sq_rtl_probes.sv``        checks and counts bound to the register files,
                            the bucket match, the queue manager and the drain
                            scheduler: clock gates, bucket close and free,
                            link write buffer, spill beats (not locked)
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
- Sample beats have at least one lane, at most two if read while throttled
  (see Two-lane check below), and the tag sequence of the beat count since
  the core reset. In the ``throttle``
  run, no lane rejoins a batch while the model holds the throttle released,
  because an unthrottled beat carries every lane that the batch still
  holds. The first four beats after the throttle settles are skipped, since
  the drain pipeline decided them before. A batch holds one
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
- ``smp_valid`` is high at every edge where ``smp_ready`` is high and a
  queued record is due (see Drain idle check below), in every run and phase.

Drain idle check
~~~~~~~~~~~~~~~~

The interface document's Drain scheduling section has D0 pick ahead, so the
next batch follows with no idle cycle, and its Latency section gives a record
at ``smp_*`` 8 cycles after it was accepted. The bench combines the two into
one rule. A record accepted at ``in_*`` or ``refill_*`` at edge ``t`` is due
at edge ``t + 8``. Every edge at which ``smp_ready`` is high and the oldest
queued record is due must carry ``smp_valid`` high. These are the only
exemptions, each from a rule of the interface document:

=================================== =================================================
Exemption                           Reason
=================================== =================================================
Cycles in which ``in_ready`` is     A stall for a bucket, or a refill beat that takes
low or a refill beat is taken are   the pipeline ahead of a beat in the skid
not counted toward the 8            register, holds records still in the ingest
                                    pipeline
A spill beat offered within 16      Spill beats take the record read ports ahead of
cycles before the idle cycle or 8   the drain, and D0 never picks a bucket being
after it                            spilled
The block may be throttled          Batches are split into beats of two lanes
Core reset, up to the fourth edge   Records are lost and no port transfers
after it ends
=================================== =================================================

The block counts as possibly throttled from the start of every wait for
sensor codes that should throttle, because a code throttles in the cycle in
which it arrives, before the register read that sees it.

No other gap is allowed. In particular there is none for the cycles after
``smp_ready`` rises, for a batch that crosses a page, or between two batches
of one bucket, nor for a spill episode that holds a bucket from D0 and moves
no record. The last phases of ``spill`` and ``backpressure`` make such
episodes on purpose, with the held bucket the only one that has records due
(bench patch ``80_spill_hold_idle``). Every release before 2.3 has a gap of
this kind, and the check fails on each: on 1.1 in ``backpressure`` (run 58),
on 2.1 at the ``backpressure`` seeds of Known failures, and on 2.2 in those
two phases. The fixed RTL also asserts that an episode that reaches sizing
moves at least one record, and that at the choice the hold agrees with the
choice.

The first three idle cycles of a run are reported as ``BENCH FAIL`` lines
with the cycle, the phase, how long ``smp_ready`` has been high, whether a
batch was open and the oldest waiting record. Up to 17 more are printed as
``idle:`` lines, and a run with more than three fails once more with the
total.

Two-lane check
~~~~~~~~~~~~~~

While the block is throttled the drain reads beats of at most two lanes. A
beat read before the throttle came on can still be offered with more, because
an offered beat holds until it transfers (interface, Sample out). The ports
do not show when a beat was read, so the model keeps an upper bound of the
sample output stage's occupancy from ``smp_valid`` and ``smp_ready``, by the
rule of the specification's Output stages section: at most three beats are
read and not yet sent, and a beat is read only while fewer than three are.
Only the beats in the stage in the cycle after the throttle's edge may carry
more than two lanes. With ``smp_ready`` high that is exactly one beat. Behind
a stalled head it is every queued beat read before the change, up to three.

The edge is known to the cycle at a ``TEMP_LIMIT`` write response while the
sensor codes have stood still since the last settle. It is the edge after the
one at which ``axi_bvalid`` rises, or one edge later where the write moves
``release`` to or from 0 (interface, Thermal throttle). A change made by a
sensor code cannot be placed to the cycle, because the interface allows one
more edge where the synchronizer resolves late. For such a change the check
starts where the test marks the throttle and exempts only the beats that the
stage can hold at that point. Bench patch ``70_throttle_queued_beats``
holds this rule.

``make check-throttle-late`` shows the check failing on a bad design. It
builds the fixed copy with
``tests/cases/throttle_late/drain_applies_throttle_late.patch`` applied last,
in which the drain reads the throttle through one more register, and passes
only if the ``throttle`` run fails the two-lane check at each of the seeds 1,
90,001, 90,002 and 90,003. With
``THROTTLE_LATE_PATCH=`` the copy is the fixed copy itself, and the target
fails.

Probes
~~~~~~

``sq_rtl_probes.sv`` binds three checkers and two counters to modules of the
design. Sign-off's bench may not reach inside the design, so this file is not
part of it, and it is not locked with the bench. Instead the sign-off
configuration declares a second bench of the same top, with the probes added
and ``+probes`` after each of the twelve runs. The coverage and mutant checks
run both benches, and with ``+probes`` a run fails unless it finds all 20
register files. For your own runs, add the file to the build and ``+probes``
to the arguments.

``regfile_clock_check`` sits in each of the 20 register-file models, which
every build holds, the flattened RTL of the mutant runs included. From the
fourth ``clk_core`` edge after a core reset, every
rising edge of a register file's gated clock must come with its read or its
write enable high. A gate held open with the bank idle is a power defect
that no port shows. The run fails if the bench finds other than 20 register
files. Because both clock pins take the one gated clock, a gate that opens
for no access shows as a pulse with both enables low, which is the same as
its enable being high in a cycle with no read and no write.

``bucket_close_check`` sits in ``bucket_match``, which the flattened RTL of
the mutant runs does not hold. There its bind finds no target and the
review case below is not traced. In every cycle no two open buckets hold one texture,
and a freed bucket has no queued record and no record in A1 or A2 that hit
it. It also traces the review case S1 for the texture that the ``buckets``
run names (see Runs), and notes each bucket that is marked closing while a
beat of the closing-key phase's texture is compared in A1.

``ingest_order_check`` sits in ``ingest``. Every beat accepted at ``in_*``
or ``refill_*`` must enter A1 once, in the order of its port, with its lanes
and the records of its valid lanes unchanged. A beat that waits in the port
register while ``in_ready`` is high must be in the skid register at the next
edge, whatever the pins carry then. The second rule catches a port register
that loads on ready alone in a fixed place: the ``buckets`` run fails in its
every-bucket-in-use phase, in cycle 1288, where such a register overwrites
the waiting beat with the pins of a cycle that brings none.

``link_buffer_count`` sits in ``queue_manager`` and counts, a lane each, the
cycles of each way in which a link read meets a link write:

=============================== ===============================================
Count                           Cycles in which
=============================== ===============================================
link reads                      a link read goes out
read and write of one word      an incoming link write meets a read of its word,
                                so it is loaded into the buffer or merged
read of a buffered word         a read goes to the word of the waiting entry,
                                so the entry waits another cycle
merged writes                   an incoming write of the waiting entry's word
                                merges into it
forwarded                       a read's pointer comes from the buffer instead
                                of the register file
forwarded after a merge         the forwarded entry had merged a second write
taken from the same write       a head moves onto a page in the cycle in which
                                that page's link is written, and reads no link
=============================== ===============================================

``spill_empty_count`` sits in ``drain_scheduler`` and notes each bucket that
a spill beat takes records from, and each one that a spill beat leaves with
no visible unclaimed record in any lane. A spill keeps the last full page of
every list, so the second must never happen, and the ``spill`` run fails if
it does.

Neither counter is found in netlists or the flattened RTL of the mutant runs,
and a run without them prints that its counts were not taken.

Register reads are checked against the register values the model holds,
with unused bits 0. ``STATUS`` and ``SENSOR_CODES`` are checked where a run
knows their value. A run waits for the temperature code to show in
``SENSOR_CODES`` before it expects the throttle to follow it, and counts the
cycles in between as possibly throttled. The model keeps the throttle's last
settled value and applies the rule of the interface document (section
Thermal throttle) to each new code or ``TEMP_LIMIT`` value, so a code
between the release and the limit leaves the throttle as it was. A core,
sensor or AXI reset clears the value it keeps.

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
       lane. Then the tile credit phase: eight tiles one at a time, with
       ``tile_ready`` low for one or two cycles while quad 12, 13, 14 or 15
       is offered, then seven tiles back to back with ``tile_ready``
       toggling.
     - Spills occur. The four tiles leave in ascending slot order. In the
       tile credit phase every one of quads 12 to 15 waits for
       ``tile_ready`` in some tile, a last beat transfers after a cycle with
       ``tile_ready`` low, and 15 credits arrive. The model checks
       ``in_credit_valid`` and ``in_credit_slot`` in every cycle of every
       run, so a credit in any cycle but the one after the last beat fails.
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
       another texture. The close race S1: a lone beat of a texture at
       edge ``t``, then three beats of it at ``t + 7``, ``t + 8`` or ``t + 9``
       in ten lane patterns (lanes 0 to 3 alone, 0 and 1, 1 and 2, 1 to 3,
       all four, lane 1 and lanes 0 and 3 beside another texture), with
       ``smp_ready`` dropped once the lone beat has left. Seven records a
       lane in each of 24 buckets with the
       textures in turn, and two more beats of a texture as its list starts
       to drain. Every one of 24 textures sent again in the cycle after its
       sample leaves, after 0, 1 and 2 idle cycles. One-beat buckets back to
       back. One texture over 40 tiles with ``smp_ready`` random, high and
       toggling.
     - ``STATUS.buckets_in_use`` is 5, then between 24 and 48 while ingest
       stalls, then 0. The second record leaves within 10 cycles. Ingest
       never stalls while each of 24 textures has its bucket. In the close
       race ``STATUS.buckets_in_use`` equals the number of textures held,
       so no texture has two buckets. On the RTL every pattern at ``t + 8``
       must print that its bucket was marked closing while the texture was
       in A1 and that the texture was in A1 again in the next two cycles.
       Then the closing-key and link-buffer phases of the next two rows.
     - R1, R2, R3, S1
   * - ``close_key``
       (phase of ``buckets``)
     - Texture ``ffff`` as a lone beat behind 0 to 23 one-beat textures held
       with ``smp_ready`` low, released one sample at a time until its own
       waits at ``smp_*``. Seven beats of three other textures fill the drain
       behind it. ``smp_ready`` is then high for one cycle, in whose edge
       ``ffff`` is accepted again, and the next beat carries ``ffff`` with
       one bit cleared in each lane (bits 0 to 15 over four beats) or
       ``0000``. 120 trials.
     - No texture of the second beat leaves in a batch of ``ffff``. With
       the probe bound, the bucket of ``ffff`` is marked closing while
       ``ffff`` is in A1 in every one of the 24 buckets.
     - R1
   * - ``link_buffer``
       (phase of ``buckets``)
     - Eight scenarios in each of eleven lane patterns (all lanes, each lane
       alone, four pairs, two triples): 2 to 7 textures in turn, 12 to 20
       beats held with ``smp_ready`` low, then 24 or 64 more beats sent while
       the drain catches up.
     - With the probe bound, every lane of every pattern must count a read
       and a write of one word in one cycle, a read of a buffered word, a
       merge and a forwarded pointer. Each pattern prints its counts.
     - R3
   * - ``spill``
     - First, three spill episodes sized to two pages, with the fewest free
       pages of any lane found from ``refill_ready`` by a search over
       ``HIGH_WATER``. All 16 slots sent with ``smp_ready`` low. ``spill_ready`` toggling and
       held low with marks 60 and 80. Marks 100 and 112 with ``smp_ready``
       toggling and refills returned at once, then marks 48 and 96. Marks 64
       and 65, so that episodes last a page or two, with ``spill_ready``
       random. Then the phase of the next row. Then, with ``smp_ready`` low
       and refills held, eight one-quad textures, then 10 and 24 quads of
       two more, and marks 112 and 127. Last, the refill and ingest phase:
       six quads of a texture that holds the drain and 32 of another, which
       spills at marks 112 and 127 with the refill held. At marks 16 and 32
       the refill is released as resolve sends 32 more quads of the spilled
       texture, with one to three idle cycles after some of them and gaps
       on ``refill_valid``, in rounds that alternate random and whole lane
       groups on refill, until the coverage below is reached (at most four).
     - Ingest takes all 16 slots without deadlock and spills on the way.
       ``STATUS.spilling`` is 1 while a spill beat waits. Samples go on while
       ``spill_ready`` is low. Every spilled record returns. In the last
       part the texture of 24 quads spills first, and every texture moves
       the same even number of records in each lane. An episode of two pages
       moves exactly 4 records a lane, and the 3 left behind leave at
       ``smp_*``. In the last phase, in every lane, a refill beat and an
       ingest beat of the spilled texture are accepted in one cycle, with
       ``in_valid``, ``in_ready``, ``refill_valid`` and ``refill_ready`` each
       low in the cycle before some such pair, and each but ``in_ready`` low
       in the cycle after. The model appends the refill record first, and
       an ingest record that leaves ahead of the refill record of its cycle
       fails the run.
     - R6, R10
   * - ``spill_whole``
       (phase of ``spill``)
     - 23 rounds with ``smp_ready`` low and refills held: six quads of a
       texture that holds the drain, 0 to 22 one-quad textures, then six
       quads of the texture to spill. ``low`` is set one above the fewest
       free pages of any lane and ``high`` to 127. Then the same marks with
       only the holding texture and eight one-quad textures in the block.
     - The episode moves exactly 4 of the 6 records a lane and keeps the
       last full page. With no bucket to move, no record is spilled. With
       the probe bound, no spill beat leaves a bucket without an available
       record, and the run prints the buckets that spill beats took records
       from.
     - R6
   * - ``throttle``
     - Full-rate traffic with the temperature code above, at and below
       the limit and the limit moved both ways, with the release at its
       reset value. Pairs of ``SENSOR_CONTROL`` writes back to back, then the
       sensor disabled. Then the hysteresis phases: with limit 500 and
       release 400 the codes 450, 501, 450, 401, 400, 450, 500, 501, 500 and
       399, one at a time, and releases of 600 and 500. ``TEMP_LIMIT``
       written while throttled at 450: the release raised to 460 and
       lowered again by byte strobes, the limit lowered to 420 and 300, then
       460 with release 400, the release raised to 1023, the limit lowered
       to 449. A sensor reset and a core reset while held at 450. Last, a
       write that moves the limit from 500 to 600 placed 2 cycles before
       to 2 cycles after a code of 520 reaches the throttle, at two sensor
       clock phases one core cycle apart.
     - At most two lanes a beat while throttled, a beat of more than two
       within 100 to 200 cycles of every release. ``STATUS.throttled``
       after every step. ``SENSOR_CODES`` carries the code plus trim and
       the voltage. ``SENSOR_CONTROL`` reads busy right after a write, also
       after a ``TEMP_LIMIT`` write that follows it, and the codes hold
       while the sensor is disabled. ``THROTTLE_CYCLES`` against the model.
       Codes at 450 after either reset leave the throttle off. A write
       response at or before the code's edge leaves it off, and one after
       it leaves it on.
     - R8
   * - ``registers``
     - Reset values, unlisted and read-only addresses, 40 writes with random
       strobes and address bits 1:0, each followed by a read of all six
       writable registers, water-mark and age-limit edge cases, the two
       bytes of the ``TEMP_LIMIT`` release written alone and the limit
       written without them,
       counter loads with strobes, a counter write during traffic, a read and
       a write of one register together, three corrupted result sequences,
       and 24 writes of byte 0 of ``RECORDS_IN`` placed one cycle apart
       across a carry out of bit 15 while four records enter a cycle.
     - Every response and value against the model. A read taken with a
       write in the same cycle returns the old value. A counter read after a
       write with byte strobes lies between the masked counts at the write's
       first cycle and at its response, widened by the events in between.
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
       leave in the order their textures were sent. Then the backlog phase
       of the next row.
     - R5
   * - ``backlog``
       (phase of ``weights``)
     - With every weight 1 and ``smp_ready`` low, 12 textures of 6 to 12
       records a lane and 24 textures of 3 to 9, sent in turn with every
       lane set, then drained. Then 16 textures of 5 to 11 records with 96
       more quads of them sent every other cycle during the drain, 8
       textures of 8 to 14 with 160 more quads at one a cycle, and 6
       textures of 18 to 24 with 240 more quads at one a cycle.
     - ``STATUS.buckets_in_use`` equals the textures held. Samples a cycle
       from the first beat of the drain to the beat that takes the last
       backlogged record, over all five parts, printed as ``FIGURE
       backlog_samples_per_cycle``, at least 3.98.
     -
   * - ``reset_core``
     - Traffic on every port with backpressure, three core resets of the
       minimum and 13 and 26 cycles more at different phases, one of them while ingest is stalled with a
       beat waiting, accesses to core registers in reset, the last reset with
       the sensor disabled.
     - ``SLVERR`` and 0 in reset, AXI registers kept, ``SENSOR_CODES`` 0
       after the reset, a beat in the first cycle after, every credit back.
     - R9, S3
   * - ``reset_axi``
     - Traffic and throttle, three AXI resets of the minimum and 5 and 10
       cycles more during a skewed write, a read in the first cycle after.
     - AXI registers at reset values, throttle released, ``sensor_busy`` 1
       right after the reset, then 0, and the codes held with the sensor
       disabled again. Core traffic unbroken.
     - R8, S3
   * - ``reset_sensor``
     - Throttled traffic, six sensor resets of 8 to 25 cycles started 0 to
       3.65 sensor periods into a control transfer, a control write during each. Then two
       sensor resets with no control write.
     - ``sensor_busy`` 0 and the write accepted at once in reset, codes
       invalid and throttle released, the new trim in the codes after.
       Without a write the codes return with the trim of the register,
       which only the request on leaving reset can bring back.
     - R8
   * - ``reset_min``
     - Power-up and 32 resets at the minimum lengths of the run's clocks,
       each domain alone and all together, started 0 to 4.5 sensor periods
       into a control transfer, the sensor clock phase shifted.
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
- The link-buffer phase reaches its cases through timing, not by
  construction. Its scenarios were chosen by a sweep over textures and
  backlog lengths on this RTL, so a change of the drain's timing can move
  the collisions out of them, which the probe then reports as a failure.
  A forwarded pointer from an entry that had merged a second write never
  occurred, in the phase or in a sweep of about 2,200 scenarios, because it
  needs three lists to fill and cross onto pages of one link word in three
  consecutive cycles of one lane.
- The closing-key phase rests on the resolve model driving its beat in the
  cycle after the one-cycle ``smp_ready`` pulse is set. The probe confirms
  the alignment in every bucket on the RTL, and elsewhere it is not
  confirmed.
- The idle check knows when a record entered the block, not when it became
  visible, so its stall exemption counts every cycle with ``in_ready`` low,
  including those that hold no record back. While the block may be
  throttled it checks nothing, and a gap within 16 cycles of a spill beat
  passes even where the spill took another bucket.
- The probes run in the coverage and mutant checks, not in the bench check
  and not on netlists. The close-race trace and the bucket checks run on
  the RTL as written only. Elsewhere the S1 patterns still run and
  ``STATUS`` is still checked, but the alignment is not confirmed.
- The clock check covers the register files only, not the gates of
  descriptors, bitmaps or pipeline stages. It sees a gate through the
  pulses it lets through, so during reset, when every gate is forced open,
  it checks nothing.
- The S1 send times rest on the uncontended timing: the lone beat leaves at
  ``t + 8`` and its bucket is marked closing in the cycle after. Offsets 7
  and 9 are run beside it, and on the RTL only offset 8 meets the mark.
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
- The edge at which a code reaches the throttle is not visible at the
  ports. The ``throttle`` run finds it from the drain, which streams
  four-lane beats from a backlog when the throttle starts. A ``TEMP_LIMIT``
  write gives the cycles from its response to the first beat of two lanes,
  which transfers at the fourth edge after the one at which ``axi_bvalid``
  rises, and a code that starts the throttle gives its edge by the same
  count. Later codes come every eight sensor periods after it. The run
  counts the core edges from the last sensor edge before the measured code
  to each later code's edge, which gives 80 cycles a code at 1.0 ns and 88
  or 89 at 0.909 ns (88.0088 on average), depending on the phase. That
  sensor edge is not the code's own, which lies a few sensor periods
  earlier. At 0.909 ns the phase drifts by 1 ps a sensor period, so the
  count can be a cycle off only where a code's edge lies within a few
  picoseconds of a core edge. A write response comes only at a ``clk_axi`` edge, so the run
  shifts the sensor clock by one core period and measures again to reach
  the odd offsets.
- The ``reset_min`` run asks for a stretch of the sensor clock, but the
  clock generator clears it before it acts, so that run keeps one sensor
  phase. The ``throttle`` run shifts the phase by lengthening one half
  period of the sensor clock instead.
- The check that no lane rejoins a batch runs only in the ``throttle`` run.
  Other runs enable the sensor and write ``TEMP_LIMIT`` without marking the
  throttle as possible, so their model may hold it released while the
  block is throttled.
- Only the ``throttle`` run catches a drain that applies the throttle a
  cycle late (the fault of ``make check-throttle-late``). It changes the
  throttle by ``TEMP_LIMIT`` writes with the drain streaming, which fix the
  edge to the cycle. The other runs that throttle do so by sensor codes,
  whose edge the bench cannot place to the cycle, so the two-lane check
  there exempts every beat that the stage can hold and they pass with the
  fault.

Planted faults
--------------

Sign-off plants eight faults of the block's own hazards, each in a copy of
the project, and passes only if the check that the fault's entry names passes
on the clean design and fails on the copy. The patches are kept in
``tests/cases/faults/`` and apply to release 2.0's RTL. The ingest faults and
the late credit were rebased onto the port registers that load from
registered state and onto the two-entry tile output. Release 2.3's
configuration plants the same eight faults from ``eco/faults/``, rebased onto
the fixed RTL, each in a fixed copy made again with the fault's patch applied
last.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Fault
     - Patch
     - Caught by
   * - ``link_write_not_buffered``
     - A link write goes to the register file even while a crossing reads its
       word, instead of waiting in the write buffer. The design's own
       assertion on that collision is removed too, as a netlist has none.
     - ``bench``: the register-file model stops the run on a read and a
       write of one address
   * - ``code_request_one_flop``
     - The code request reaches the core domain through one flop instead of
       a two-flop synchronizer.
     - ``crossings``: the first stage feeds logic, not a second flop
   * - ``refill_after_ingest``
     - When a refill beat and an ingest beat are accepted in one cycle and
       the ingest beat is the only one waiting on the ingest side, in the
       port or the skid register, the ingest beat is appended first.
     - ``bench``: the model sees the ingest record leave ahead of the refill
       record of its cycle
   * - ``credit_one_cycle_late``
     - The last-beat decision of the tile output (``tile_ready`` with the
       head's valid and last-quad flags) is registered once more, so the slot
       credit leaves two cycles after the last tile beat.
     - ``bench``: the model sees the credit 2 cycles after the last beat of
       its tile
   * - ``spill_third_beat``
     - The spill reads a third beat while two are reserved, so spill beats
       can leave in three cycles in a row.
     - ``bench``: the rate check sees a third beat within three cycles
   * - ``refill_back_to_back``
     - ``refill_ready`` stays high in the cycle after an accepted beat.
     - ``bench``: the rate check sees refill beats in two cycles in a row
   * - ``ingest_port_loads_on_ready``
     - The ingest port register loads the pins whenever ``in_ready`` is high,
       while a waiting beat moves to the skid register only when a new beat
       arrives, as in release 1.1. A waiting beat is then overwritten by the
       pins of a cycle that brings no record.
     - ``bench``: the scoreboard sees a record out of order. In the bench
       only the random traffic of ``backpressure`` reaches the case. At
       0.909 ns it did not on release 1.1's RTL, and it does on 2.0's (run
       67's fault check, at 1,832 ns). The probes bench catches it in a
       fixed place, in ``buckets`` at cycle 1288 (``ingest_order_check``),
       and in ``backpressure``, ``spill`` and ``reset_axi``. The sign-off's
       fault check runs the bench alone, so it still rests on
       ``backpressure``.
   * - ``counter_split_loses_carry``
     - Each counter is kept in two 16-bit halves with a registered carry, and
       a write clears a pending carry without adding it.
     - ``bench``: the ``registers`` run's read of ``RECORDS_IN`` after a
       write of byte 0 across a carry

On the two-entry tile output the late-credit fault fails every run of the
bench, each with the credit two cycles after the last beat. The sign-off's
fault check runs in the sign-off of each release.

The link write buffer is reached by nine of the twelve runs. The table gives
the counts of the link-buffer probe (see Probes), summed over the four
lanes, from the Verilator build of the bench with the probes on release
1.0's RTL at 1.0 ns (seed 1). They have not been taken again on 2.0's RTL.

================ ========== ============= ========== ====== =========
Run              Link reads Read and      Read of a  Merged Forwarded
                            write of one  buffered
                            word          word
================ ========== ============= ========== ====== =========
``backpressure`` 2,363      71            1          0      0
``buckets``      4,590      527           286        66     110
``spill``        8,437      125           3          0      0
``throttle``     7,002      168           2          0      0
``registers``    628        16            0          0      0
``reset_core``   1,837      27            0          0      0
``reset_axi``    2,577      26            0          0      0
``reset_sensor`` 2,485      108           2          0      1
``weights``      2,904      8             4          0      0
``workload``     0          0             0          0      0
``latency``      0          0             0          0      0
``reset_min``    0          0             0          0      0
================ ========== ============= ========== ====== =========

All merges and all forwarded pointers but one come from the link-buffer
phase of ``buckets``. With the fault planted, the nine runs with link reads
stopped in the model before this phase was added, and the other three
passed. The workload run never reads a link, because its lists stay so
short that a head leaving its page always lands on the tail page or takes the
link as it is written. Keep at least one run with backlogged lists if you
change the bench.

A crossing needs no layout, so the crossing fault synthesizes its copy again
and writes the unplaced netlist as that copy's final DEF (``make
netlist-def``).

Bench patches
-------------

The bench of ``tb/`` is locked, so the bench changes of releases 2.2 and 2.3
are patches in ``eco/bench``. ``make eco-fixed`` copies ``rtl/`` and ``tb/``
into ``build/eco/fixed``, applies the bench patches and then the RTL fixes of
``eco/rtl``, and writes a design description that points at the copy. The
sign-off configuration of release 2.3 (``signoff/sample_queue_2_3.toml``)
runs its bench, coverage, mutants and faults on that copy. ``make
eco-bench-2.1`` makes the copy of 2.1's RTL under the first patch alone.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Patch
     - Change
   * - ``01_model_generators``
     - Every model draws from a random stream of its own (splitmix64), seeded
       from ``+seed`` and the model's name, so a seed gives the same traffic
       in the plain build and in the coverage build. ``+port_trace`` prints a
       line for each cycle with a transfer at the ports, with a hash of the
       payload.
   * - ``30_spill_race_check``
     - A probe fails when D0 picks the bucket that the spill chooses in the
       same cycle, or a bucket with a batch open in D0 to D3 is chosen, and
       when an episode's first beat comes more than 48 cycles after a lane was
       last below the low mark.
   * - ``30_spill_new_bucket_head``
     - The reference model counts a texture's removals per bucket, because a
       bucket can drain empty and be freed while a newer record of its
       texture is on its way in, which then opens a new bucket on a page
       boundary (interface, Drain scheduling and Spill and refill).
   * - ``30_spill_watch_window``
     - A spill beat may follow a lane's fall below the low mark by 64 cycles
       even after the spill port was idle that long, because an episode is
       fixed at its start (specification, Scheduling, spill and throttle).
   * - ``40_scan_hold_check``
     - A probe fails when a bucket is held from D0 while the spill scan runs.
   * - ``50_refill_pair_after_stall``
     - The last round of the spill run's refill and ingest phase paces L1 at
       two idle cycles after each refill beat, so that the pairs check's case
       of a pair right after ``in_ready`` low is made by construction. The
       check and the other rounds are unchanged.
   * - ``60_throttle_release_zero``
     - The reference model takes a ``release`` of 0 as ``limit``. The
       ``throttle`` run writes release 0 and crosses the limit both ways, and
       writes limit 550 and release 400 while throttled under release 0 at
       code 520, where the throttle must stay on until 400 (design review,
       M1).
   * - ``61_id_revision``
     - ``ID`` reads 0x5351_0002 in the ``registers``, ``reset_axi`` and
       ``reset_min`` runs.
   * - ``70_throttle_queued_beats``
     - The two-lane check while throttled exempts only the beats read before
       the throttle changed, judged by read time from a bound of the sample
       output stage (see Two-lane check).
   * - ``80_spill_hold_idle``
     - Directed spill episodes that hold the only bucket with records due,
       each the last phase of a run. In ``spill``, with marks 126 and 127,
       the episode measures and sizes a bucket whose whole pages the drain
       took during the scan (3 rounds of 4 release cycles). In
       ``backpressure`` the same trial without the record of texture
       ``e802`` lets the choice end the episode, because the lane is back at
       the high mark or the bucket is busy (2 rounds of 6 release cycles).
       The idle check is unchanged.

The model changes of ``30_spill_new_bucket_head``, ``30_spill_watch_window``
and ``70_throttle_queued_beats`` are the only checks that changed, each where
a run showed it wrong against the cited section. On 2.1's RTL the probes of
``30_spill_race_check`` and ``40_scan_hold_check`` fail and the ``throttle``
and ``registers`` runs fail at the new cases and the new ``ID``. On 2.2's RTL
(RTL patches 10, 20, 40 and 41) the phases of ``80_spill_hold_idle`` fail the
idle check. On the fixed RTL every one of these passes (see What was run on
2.3).

With the first patch, port traces of seeds 2 to 101 of all 16 runs (1,600
runs) were equal between the plain build and the coverage build of the
probes bench (run 87), where 2.1's bench gave no equal trace.

``scripts/bench_sweep.py`` runs a bench model over runs and seed ranges in
parallel and fails if any run fails or gives no verdict. ``make
bench-sweep-ci`` runs seeds 90,001 to 90,012 of all 16 runs of the probes
bench on the fixed copy, in CI. ``make bench-sweep-held-out`` runs the
held-out seeds below. ``make bench-seeds`` runs the runs that fail on 2.1's
RTL (``tests/cases/bench_seeds/failing_runs_2_1.txt``) on the fixed copy and
fails if any of them fails, and ``make bench-seeds-2.1`` runs them on 2.1's
RTL, where all 20 fail, and fails.

Known failures
--------------

Every run of the sign-off's bench and probes bench passes on release 2.1's
RTL at the default seeds (runs 81 and 86). Other seeds fail. Run 83 swept
6,105 seeded runs of the probes bench's coverage build with 2.1's bench and
found 18 failing runs, which failed only in that build because the bench's
models shared the simulator's random stream. With the models on streams of
their own, run 87 repeated the sweep on 2.1's RTL in both builds: the same 20
runs failed in each, at the same cycles. Run 88 traced every failing run of
both sweeps to one of four causes, two in the design and two in the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - Runs (run 87 seeds)
     - Check that fails
     - Cause
     - Removed by
   * - ``backpressure`` 510, 672; ``reset_core`` 180
     - samples out of order; an episode that ends inside a page
     - design: the last bucket scanned becomes the spill's best at the edge
       that enters the choice, and D0 picks it in that cycle, before its
       block acts (design review, R10)
     - ``eco/rtl/10_spill_choice_settle``
   * - ``backpressure`` 357, 619
     - no sample beat in a cycle with records due
     - design: the scan holds its best bucket from D0 while it is the only
       bucket with records, in an episode that then ends at the choice
     - ``eco/rtl/20_scan_hold_release``
   * - ``spill`` 59, 115, 137, 158, 164, 214, 274, 308, 329, 467, 525, 671
     - refill and ingest pairs missed a handshake low before a pair
     - bench: the L1 model's random gaps never leave two idle cycles after a
       refill beat, which the case needs; the order check passed throughout
     - ``eco/bench/50_refill_pair_after_stall``
   * - ``spill`` 205, 229, 669
     - an episode that ends inside a page
     - bench: the reference model counted a texture's removals across a
       bucket that was freed and a new one that its next record opened
     - ``eco/bench/30_spill_new_bucket_head``

Run 83's failing runs fall into the same groups, and a plain build of that
sweep failed one more model check (``spill`` 111), which
``eco/bench/30_spill_watch_window`` corrects. ``make bench-seeds-2.1`` runs
the 20 runs of run 87 on 2.1's RTL with the repeatable bench, where all 20
fail, and ``make bench-seeds`` runs them on the fixed copy. Release 2.1
keeps the faults of the design. Its errata are listed in the integration
notes.

Held-out seeds
--------------

The held-out seeds were fixed before any change of the RTL that corrects the
known failures, above every seed of run 83 and of the sweeps made while the
faults were diagnosed, which all lie below 100,000. ``make
bench-sweep-held-out`` runs them on the probes bench of the fixed copy.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Runs
     - Seeds
     - Count
   * - ``backpressure``, ``buckets``, ``reset_axi``, ``reset_core``,
       ``spill``, ``spill_whole`` (spill traffic)
     - 1,000,001 to 1,002,100
     - 2,100 each
   * - ``workload``, ``latency``, ``throttle``, ``registers``, ``weights``,
       ``reset_sensor``, ``reset_min``, ``backlog``, ``link_buffer``,
       ``close_key``
     - 1,000,001 to 1,001,000
     - 1,000 each

A fault that run 83 saw once in 684 ``spill`` seeds is expected three times
in 2,100, and is missed with a chance of about 5%.

The sweep ran once, on release 2.2's RTL (run 90), and failed 2 of its 22,600
runs: ``backpressure`` 1,000,660 on one idle cycle after a spill choice that
ends its episode, an erratum of 2.2, and ``reset_core`` 1,000,781 on a fault
of the model's two-lane check while throttled.

Mutant proofs
-------------

The sign-off mutant check plants one fault at a time in the RTL and runs the
bench, and it names each mutant that no run catches. A survivor is settled in
one of two ways: a directed test that catches it, or a proof that the mutant
changes no output of its unit in any cycle after reset. ``make
mutant-proofs`` runs every proof listed in ``tests/cases/mutants/proofs.toml``
on the RTL of the checkout and fails unless each one gives the result that
the list expects.

Each survivor is written as a patch of the RTL in ``tests/cases/mutants/``.
The head of the patch quotes the check's description of the mutant and says
how the source change maps to it. ``scripts/mutant_proof.py`` applies the
patch to a copy of the RTL and builds a miter with Yosys (``read_slang``) and
``scripts/mutant_miter.py``:

- The unit is the smallest module that holds the mutant and the logic that
  decides whether it shows. Both copies take the same inputs and start from
  the same arbitrary state. Reset is asserted in the first two cycles and is
  free after that, so later resets are covered too.
- Every output is compared in every cycle after the first reset, whether its
  valid is high or not.
- Each clock gate is replaced by an enable on the flops behind it, which is
  what its latch gives at the rising edge.
- Each register file is cut at its pins. The accesses that reach it (a port
  enable with its clock gate open, and the address, mask and masked data of
  that access) become outputs, which are compared, and the read data becomes
  an input that both copies share. While the accesses are equal, the two
  register files hold equal words, so the cut hides no difference.
- Properties of the unit's neighbours are written as small environment
  modules that drive the unit's inputs (an output ``drive_NAME`` feeds the
  input ``NAME``). The functional-mode module holds ``test_enable`` at 0.
- An invariant is a property of the original unit alone, written as a
  module that reads the unit's signals and drives ``holds``. It is proved
  first, by induction from reset with ABC (``ind``, after a check of the
  first ``invariant_frames`` cycles from reset), and is then assumed in the
  miter. A bad input shows that this step can fail: on an RTL copy that
  miscounts, the invariant of mutant 23 fails with a trace of four cycles.
- A lemma states that a signal is equal in both copies wherever one of its
  qualifiers is high. It is proved with the outputs, as a second property,
  and it gives induction the relation that it needs where a register differs
  only in cycles in which nothing reads it.

ABC proves the miter: ``&scorr`` merges the registers that induction shows
equal in the two copies, ``bmc3`` looks for a short counterexample, and
``dprove`` works on what is left, within the wall-clock budget of the entry.
A counterexample is written as a table of the unit's inputs, one line a
cycle, in ``trace.txt`` of the proof's folder, and serves as the stimulus of
a directed test. The table gives the inputs before the environment, so an
input that the environment drives shows its free value there. A proof that
cannot be built, runs out of time or breaks a lemma is not a pass.

To settle a new survivor, you write its patch, add an entry to the list and
run ``python3 scripts/mutant_proof.py NAME``, which runs that entry alone.
When a directed test catches a survivor, you remove its entry. The fields of
an entry are these:

==================== ========================================================
Field                Meaning
==================== ========================================================
``name``             folder of the proof under ``build/mutant_proofs``
``patch``            the mutant in source form
``unit``             the module that the miter compares
``parameters``       parameter values of the unit, as the top sets them
``environment``      file of the neighbours' module, which
                     ``environment_top`` names
``lemma``            a ``signal`` and its qualifiers ``when``, each a signal
                     of the original or ``environment.NAME``
``invariant``        a module over the original unit's signals, proved first
                     and then assumed
``invariant_frames`` cycles from reset checked before the induction step
``budget_s``         wall-clock budget of the whole proof, in seconds
``search_s``         time for the counterexample search (120 s if not given)
``engine``           ``dprove`` (the default) or ``pdr``, the engine that
                     follows the search
``expect``           ``equivalent``, or ``counterexample`` for a mutant that
                     the bench catches, which shows that the script can fail
==================== ========================================================

For a longer attempt on one proof you can override the list with
``--budget SECONDS`` and ``--engine pdr``, for example ``python3
scripts/mutant_proof.py --budget 2700 --engine pdr
bucket_match_hit_closing``. Without them every entry runs as listed.

The survivors of both draws on release 1.0's RTL and how each stands are
listed below. On release 2.0's RTL the sign-off's default draw (runs 68 and
70) leaves the same three under new numbers: 19 (the free-list reset, the
former 18), 23 and 106 (the hit bucket, the former 108). ``make
mutant-proofs`` on 2.0's RTL proved 19 equal from reset again (``dprove``,
475 s) and gave the bench-caught mutant its counterexample, and the proofs
of 23 and 106 stayed undecided within their 600 s, so the target ends with
a failure (run 68). A draw with ``--seed 2`` on 2.0's RTL left mutant 93,
a lost reset of the sample stage's last flag, which the probes bench now
catches in ``reset_core``.

For release 2.1 both undecided survivors were worked again. Neither shows at
the ports, so no test can catch them. Mutant 23 (``|left_if_not`` of
``g_available[14].nonzero_q`` stuck at 1, ``drain_scheduler.sv`` line 179)
matters only where a spill takes the last available record of bucket 14
while the bucket is not picked. Its old proof could not end, because the
scheduler alone with free inputs lets the 8-bit count of available records
wrap after 255 visible records, a true counterexample too long for the
search. The environment now assumes that one list never holds more than 254
records (a lane has 128 pages and ingest stops below ten free pages), and an
invariant that counts every visible record of bucket 14 once, keeps the
bucket blocked and its aged head one-hot during an episode and leaves a
record behind every spill, is proved first. With it the mutant is proved
equal (482 s). The assumption is itself proved for release 2.2 as four
lemmas, one a lane (``list_bound_lane_0`` to ``_3``), which the proof runner
checks before mutant 23's proof (``requires``). Over ingest, bucket match
and the queue manager together, an invariant keeps a count of each list's
pages, holds each list to "records + 2 + head slot - tail slot = twice its
pages" and the lane's pages and free count to 128, and keeps at least one
free page and ten while ingest or refill is allowed, so a list holds at most
127 pages and 253 records. It assumes two properties of the neighbours that
the bench checks in every run and the lemma does not prove: the scheduler
reads only records it has seen, and bucket match frees a bucket only when
its list is empty. Each lemma took 386 to 506 s, and mutant 23 then 667 s.
With the free count not lowered at an allocation the lemma gives a
counterexample at 8 cycles, and with the ingest stop removed its induction
fails. Mutant 106 (``a1_hit[1]`` stuck at 0 as the condition of
``resolved_bucket``, ``bucket_match.sv`` line 176) needs two open buckets
with one texture. An invariant that says so holds for eight cycles from
reset, but its induction step stayed undecided after 20 minutes each of
ABC's ``ind``, ``yosys-smtbmc`` with z3 and Yosys ``sat``, so ``make
mutant-proofs`` still fails on it and says "invariants undecided".

============================ ============ ========================================
Mutant                       Settled by   Reason
============================ ============ ========================================
18, default draw, free-list  proof        Equal from reset (``dprove``), on the
reset of lane 1                           RTL of releases 1.0 and 1.1.
23, default draw, spill      proof        Equal from reset on 2.0's RTL, with
count of bucket 14                        an invariant proved first and the
                                          bound of 254 records a list proved
                                          as four lemmas.
108 (106 on 2.0's RTL),      none         It shows only where a lane both hits
default draw, hit bucket                  an open bucket and matches the closing
of lane 1                                 key, which needs two open buckets with
                                          one key. Its invariant's induction
                                          step is undecided.
4, draw with ``--seed 2``,   directed     The closing-key phase of ``buckets``.
closing key                  test
============================ ============ ========================================

Own checks
----------

The project's own scripts cover what the sign-off command does not measure,
and each fails on a miss. ``make signoff`` runs them on release 2.1 and on
release 2.3, each on its own layout. ``make check-self-test`` in CI shows the
scan, Vt, view, reset X, random-start, sensor-drop, pin and spare checks
failing on bad inputs of their own. The spare check's bad input is the placed DEF with the
grid cluster nearest the core's middle left out, and the floorplan check's
is the placed design with four spares broken (``tests/cases/spares_broken``).
``python3 scripts/check_sensor_view.py --self-test`` shows the sensor view
check failing on a folder without the stimulus package, and
``check-throttle-late`` fails on the fixed copy alone (see Two-lane check).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Target
     - Check
     - Runs in
   * - ``check-scan``
     - a shift simulation through every scan chain of the final netlist
     - ``make signoff``
   * - ``check-reset-x``
     - a short four-state simulation in which no control output is unknown
       after reset
     - CI, ``make signoff``
   * - ``check-random-start``
     - every bench run on the RTL from three random two-state starts, with
       every assertion enabled
     - CI, ``make signoff``
   * - ``check-floorplan``
     - the frozen outline, macro placement and orientation, the register
       files' channels, the sensor's place, halo and blockage, pin edges and
       lane order, signal layers and scan chains, and every spare cell fixed,
       of its kind at RVT, outside the halos and keep-outs, tied and open,
       with the utilization reported
     - ``make signoff``, and on the placed design in CI
       (``check-floorplan-placed``)
   * - ``check-pins``
     - every signal pin against release 1.1's table: name, direction, layer,
       edge, place and order
     - ``make signoff``, and on the placed design in CI
       (``check-pins-placed``)
   * - ``check-sensor-drop``
     - the static drop at the sensor's supply pins within 1%, at the rails'
       worst bump offsets and at the pins' own
     - ``make signoff``
   * - ``check-vt``
     - the SLVT share of the standard cells in the final netlist, at most
       32%, and no SLVT flop or clock gate
     - ``make signoff``
   * - ``check-spares``
     - the spare cells of the final DEF against the spare plan: the cells of
       each cluster, the share of the standard-cell area, the utilization
       with and without them, the largest distance from a logic cell to
       each kind, and the spares within 20 um of the ``TEMP_LIMIT`` register
       and the throttle comparator against the expected fix's needs
     - ``make signoff``, and on the placed design in CI
       (``check-spares-placed``)
   * - ``check-views``
     - the LEF abstract against the layout, the sensor folder (below), and
       the Liberty views in a top that holds the block alone against the
       flat layout at each corner
     - ``make signoff``
   * - ``check-sensor-view``
     - the views' ``sensor/`` folder holds the sensor's LEF, Liberty views,
       ``thermal_droop_sensor.v`` and ``sensor_stimulus_pkg.sv``, and
       Verilator compiles the folder alone under a top with one sensor
     - ``make signoff``, within ``check-views``
   * - ``clock-report``
     - insertion delay and skew of every clock at both corners in ``func``
       and ``shift`` mode, from the final layout with its extracted wires,
       failing where a clock has no timed register or no skew report
     - ``make signoff``
   * - ``bench-seeds``
     - the 20 runs of ``tests/cases/bench_seeds/failing_runs_2_1.txt`` on the
       fixed copy, failing if any run fails
     - ``make signoff`` (2.3)
   * - ``check-throttle-late``
     - the ``throttle`` run at four seeds on the fixed copy with a drain
       that applies the throttle a cycle late, failing unless every run
       fails the two-lane check (see Two-lane check)
     - ``make signoff`` (2.3)

What was run on 2.3
-------------------

The checks below ran on the fixed copy, which holds the RTL patches 10, 20,
40, 41 and 50 and every bench patch, unless 2.2's RTL is named.

The phases of ``80_spill_hold_idle`` pass with no idle cycle. With them
``spill`` ends at 22,302 cycles (about 20,186 without its last phase) and
``backpressure`` at 10,174, and the twelve plain runs take 10.6 s of the 40 s
allowed. On 2.2's RTL under every bench patch the same phases fail the idle
check. ``spill`` fails first with ``smp: no beat in cycle 20048`` and idles
84 cycles in all, 7 a trial, and ``backpressure`` fails first at cycle 7978
and idles 12, one a trial. There all 48 runs of the two on the probes bench
at seeds 1 to 24 fail, and all 10 on the plain bench at seeds 2 to 6.

``make check-throttle-late`` passed, with the two-lane check failing the
``throttle`` run at 4 of its 4 seeds. With ``THROTTLE_LATE_PATCH=`` it
failed, with 0 of 4. With the two-lane check of release 2.2, or with that of
``tb/`` alone, the late copy passes all twelve sign-off runs. ``reset_core``
at seed 1,000,781 passes under the check of release 2.3.

``make bench-sweep-ci`` passed 192 of 192 runs, and the probe of
``30_spill_race_check`` passes on the fixed copy. A sweep of all sixteen runs
at the fresh seeds 3,000,001 to 3,000,300 on the probes bench passed 4,800 of
4,800 runs. ``python3
scripts/check_sensor_view.py --self-test`` passed. The folder without the
stimulus package failed, with the file missing and Verilator's
``Package/class for ':: reference' not found``, and the complete folder
passed. The held-out sweep was not run on the RTL of 2.3.

``make signoff-2.3`` from a clean clone (run 99) signed release 2.3 off with
SIGNOFF PASS: the bench, coverage (99.65% of lines, 98.83% of branches),
mutants (28 of 30, 19 of 20; survivors 19 and 23) and the eight faults on the
fixed copy, the bench on the synthesized and final netlists, equivalence with
the synthesized netlist and the fixed RTL, timing, IR, DRC and LVS, and the
record of run 97. Its own checks passed, ``make bench-seeds`` with 0 of 20
runs failing and ``make check-throttle-late`` with 4 of 4 caught, but
``check-views``, which passed on the same build once the gap of
``spill_ready``'s setup was listed. The release run on that build passed
under the release bars (run 100).

What was run on 2.2
-------------------

``make signoff`` from a clean checkout (run 91) signed release 2.2 off with
SIGNOFF PASS: the bench and coverage on the fixed copy, mutants on the fixed
RTL (28 of 30, 19 of 20), the eight faults rebased onto it, the bench on the
reference and the final netlists, equivalence with the reference and the
fixed RTL, timing, IR, DRC and LVS. Its own checks passed there but the
floorplan and view checks, which failed on faults of the project's scripts
and passed on the same build once corrected. 2.1's half of the run failed
its faults check on a full disk, which passed alone on the same build (run
93). ``make bench-seeds`` passed (0 of 20 fail), and ``make bench-seeds-2.1``
failed on all 20, as it must. The held-out sweep ran once, on the final RTL
(run 90). ``make mutant-proofs`` proved the four list-bound lemmas and
mutants 19 and 23, gave the bench-caught mutant its counterexample, and
failed on mutant 106, undecided as before. ``make function-checks-2.2`` and
``make bench-sweep-ci`` passed (1.5 and 4.6 minutes on 4 cores). A second
clean ``make signoff`` was not run.

What was run on 2.1
-------------------

``make signoff`` of release 2.1 ran from a clean checkout in run 81 and
gave SIGNOFF PASS, with the bench on the synthesized and final netlists,
coverage, mutants, the planted faults, equivalence with the spares in,
timing with the sign-off's parasitics, IR drop, DRC and LVS. Of its own
checks, scan, Vt, spares, reset X, random start, floorplan, pins, sensor
drop and the clock report passed, and ``check-views`` failed on a timing
model gap of 5.3 ps at ``tile_ready``, which was then explained and passed
on the same build (run 84). The release run passed on that build (run 85),
and a second ``make signoff`` from a clean checkout of the release commit
passed with every own check (run 86).
``make mutant-proofs`` proved mutants 19 and 23 and gave the bench-caught
mutant its counterexample, and failed on 106. ``make bench-seeds`` fails on
its 18 runs, as listed above. The metal-only stage's checks were run once on
a trial change (run 82).

What was run on 2.0
-------------------

``make signoff`` of release 2.0 ran from a clean checkout in run 70 and
gave SIGNOFF PASS, with the bench on the synthesized and final netlists,
coverage, mutants, the planted faults, timing with the sign-off's
parasitics, IR drop and every own check above passing. ``make bench-1ghz``
passed in run 69. The link-buffer counts of this document still come from
release 1.0's RTL and were not taken again on 2.0. Formal proofs of the two
undecided survivors were not attempted beyond 600 s on 2.0's RTL.

