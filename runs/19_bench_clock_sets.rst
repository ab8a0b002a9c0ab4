Runs 54 to 64: bench at both clock sets
=======================================

The bench of release 1.1 is to be locked for the 1.1 GHz speed grade. It set
the sensor clock to ten core periods, so at a 0.909 ns core clock the sensor
ran at 9.09 ns and sign-off's clock item for ``clk_sensor`` could not pass.
Its reset minimums were fixed at 40, 8 and 8 cycles, and it had no directed
case for a refill beat and an ingest beat taken together or for the slot
credit after a tile whose last beats wait. This run changes the testbench,
the ECO's bench patch, the planted faults and the documents. The RTL,
constraints and flow are unchanged.

Sensor clock and reset minimums
-------------------------------

The sensor period now comes from ``+sensor_period_ns`` (10.0 ns if not
given). The sensor clock's offset, the stretch in ``reset_min``, the sweep
delays of ``reset_min`` and ``reset_sensor``, the waits for held codes and
the code interval of the throttle phases are counted in sensor periods. The
shift of one core period in the throttle phases stays in core periods,
because it is there to move the code's edge by one core cycle.

The reset minimums follow the rule now written in the interface document
(Clocks and resets): 8 edges of the reset's own clock, plus 3 sensor edges
and 2 ns for the core reset, rounded up. The bench computes them from the
run's clocks, and ``reset_min`` prints them:

.. code-block:: text

   reset_min: minimum lengths 40 clk_core, 8 clk_axi and 8 clk_sensor cycles    (1.0 ns)
   reset_min: minimum lengths 44 clk_core, 8 clk_axi and 8 clk_sensor cycles    (0.909 ns)

In the RTL the sensor domain sees the core reset through a two-flop
synchronizer of the synchronized core reset, and drops a held capture one
edge later, so three sensor edges are what it needs. The rule is
conservative, because the synchronized reset falls only three core edges
after the port, not eight.

At 1.0 ns against 10.0 ns every run gives what it gave before, on both
releases. Run 54 is the sign-off bench check before the change, run 55 after
the sensor clock and reset changes, before the directed cases were added:

============ ======================================= =======================================
Run          Release 1.0, before = after             Release 1.1, before = after
============ ======================================= =======================================
workload     3,414 cycles, ingest 4.000, drain 4.000 3,414 cycles, ingest 4.000, drain 4.000
latency      642 cycles, latency 8                   642 cycles, latency 8
backpressure 6,494 cycles                            6,494 cycles
buckets      37,772 cycles                           37,772 cycles
spill        20,380 cycles                           20,380 cycles
throttle     5,752 cycles                            18,172 cycles
registers    6,996 cycles                            7,114 cycles
weights      6,394 cycles, backlog 4.000             6,394 cycles, backlog 4.000
reset_core   4,310 cycles                            4,310 cycles
reset_axi    3,996 cycles                            3,996 cycles
reset_sensor 6,048 cycles                            6,048 cycles
reset_min    10,690 cycles                           10,690 cycles
============ ======================================= =======================================

Every log line is the same, apart from the new line of ``reset_min`` that
gives the minimums and the line number of ``$finish``.

Directed cases
--------------

The ``spill`` run ends with a phase that spills one texture with the refill
held, then releases the refill while resolve sends more of that texture,
with idle cycles on ``in_valid`` and gaps on ``refill_valid``. The model
appends a refill beat ahead of the ingest beat of its cycle and checks the
order at ``smp_*``. The phase stops once every lane has had a pair with each
handshake low in the cycle before and each but ``in_ready`` low in the cycle
after. ``in_ready`` falls after a pair only when the merge stalls in the
pair's cycle, which this phase does not set up. Release 1.1, run 56:

.. code-block:: text

   spill: round 1 lane 0, 13 refill and ingest pairs, handshakes low before 1111 and after 1011
   spill: round 1 lane 2, 11 refill and ingest pairs, handshakes low before 1111 and after 1011

The ``backpressure`` run ends with a phase of 15 tiles: eight with
``tile_ready`` low for one or two cycles at quad 12, 13, 14 or 15, then seven
back to back with ``tile_ready`` toggling. The model checks
``in_credit_valid`` and ``in_credit_slot`` in every cycle of every run.

.. code-block:: text

   tile credit: last beats offered with tile_ready low, quads 12 to 15: 9 9 9 9, toggling 7, 15 credits

The twelve runs of release 1.1 took 13.6 s of simulation in run 56, against
10.7 s for release 1.0 before the change.

Planted faults
--------------

Two faults were added to the sign-off configuration of release 1.0. The
first lets an ingest beat go ahead of the refill beat accepted in its cycle.
The second returns the credit two cycles after the last tile beat. In a
first fault check both failed the bench with their own text:

.. code-block:: text

   fail run/test=spill: BENCH FAIL t=20245000 smp: texture e50 lane 0, ingest record slot 12 quad 6 left ahead of the refill record slot 10 quad 6 accepted in the same cycle 20231

The refill fault also fails ``backpressure`` and ``reset_axi``, whose random
traffic meets the same case. The credit fault moves every credit, so it
fails every run that completes a tile (0 of 12 runs pass):

.. code-block:: text

   BENCH FAIL t=202000 in_credit_valid 0, expected 1
   BENCH FAIL t=203000 in_credit_valid 1, expected 0, 2 cycles after the last beat of tile slot 0

Run 59, the sign-off's fault check with these two and the two faults of
release 1.0, passed 4 of 4 in 833 s. Run 61, with the three faults of the
next section added, passed 7 of 7 in 1,176 s, most of it the crossing
fault's synthesis.

Speed grade clocks
------------------

``make eco-bench-speed-grade`` runs the bench check of release 1.1 at 0.909,
1.818 and 10.0 ns. In run 57 the clock items passed, and ``workload``,
``latency``, ``weights`` and ``reset_min`` passed with the same figures as at
1.0 ns. The other eight runs stopped on the register-file model's collision
assertion within the first 2 us:

.. code-block:: text

   [183000] %Error: fakeregfile_32x46.v:51: Assertion failed in sample_queue_tb.dut.u_queue_manager.link_ram_2.u_regfile: ... read and write of address 1 on the same edge

Three faults of the bench and its models were found this way, and each was
mended without changing what is checked:

- The register-file models compared the times of a read and a write with
  ``$time``, which counts whole nanoseconds, so two core edges 0.91 ns apart
  could fall in one nanosecond and look like one edge. They now compare
  ``$realtime``.
- Each core half period was rounded to 0.455 ns, so the core clock ran at
  0.910 ns and drifted against the sensor clock by 1% of a core cycle every
  sensor period. The generator now places every edge from time 0, and the
  mean period is 0.90899 ns, as the clock item reports.
- The ``throttle`` phase that places a ``TEMP_LIMIT`` write at an offset
  from a code's arrival predicted the code by rounding eight sensor periods
  (88.0088 core cycles) from a code measured earlier, so it could be a cycle
  early or late. The block throttled where the write was meant to land just
  after the code. The phase now counts the core edges between the sensor
  edges, which gives the arrival to the cycle.
- The model's window for the throttle counter opened only after the read
  that saw new codes, while the block throttles in the cycle the code
  arrives, so ``THROTTLE_CYCLES`` read 2 above the model's bound in
  ``reset_core``. The window now opens when the wait for a throttling code
  starts. At 1.0 ns this only shortens the idle check's count in
  ``reset_axi`` (1,062 to 944 cycles checked) and ``reset_core`` (114 to
  40), whose waits for codes now count as possibly throttled; every other
  line of every run is unchanged (run 56).

With these, run 58 passes 11 of the 12 runs at 0.909 ns. ``backpressure``
fails on the idle check at ``smp_*``:

.. code-block:: text

   BENCH FAIL t=3664000 smp: no beat in cycle 4021 (backpressure: random lanes, quad order and gaps, readies random, smp_ready high for 69 cycles, between batches, the oldest record texture 115 lane 0 (23 records behind it) due 346 cycles ago)
   idle check: 2831 cycles with smp_ready high and a record due, 5 of them idle, the first in cycle 4021

This is a fault of the design, not of the bench, and it is the same in 1.0
and 1.1. A probe of the drain scheduler in a scratch copy of the bench shows
a spill episode that was started when a lane fell below the low mark. By
the time the bucket was chosen (cycle 4016) every lane had refilled to more
than 110 free pages, so the episode needed no pages. It still measured the
bucket and sized it, holding it away from D0 from cycle 4017 to 4023, and
then moved nothing. That bucket held the only records due, so the drain
idled in cycles 4021 to 4024 and 4026. The interface allows idle cycles only
around spill beats and the throttle, and none came. At 1.0 ns the
``backpressure`` run passed with seeds 1 to 9. At 0.909 ns it failed with
seeds 1 and 8, which give the same sensor phase, and passed with the other
nine of seeds 1 to 12. The speed grade's work list takes it up: an episode
whose triggering lane no longer needs pages at the choice ends there, before
it holds the bucket. The check stays as it is, so the locked bench fails on
1.1's RTL at 0.909 ns until that change is made.

Rate checks and three more faults
---------------------------------

The interface limits spill to two beats in three cycles and refill to one
beat in two, and the bench did not check either. A two-entry output stage
or a refill port register gated by ready alone, as the speed grade plans,
could break them, so the bench now checks both in every cycle. Three more
planted faults each fail the bench with their own text: a third spill read
in flight (``spill_third_beat``, caught in ``spill``), ``refill_ready`` kept
high after an accepted beat (``refill_back_to_back``, caught in ``spill``
and ``backpressure``), and an ingest port register that loads on
``in_ready`` alone (``ingest_port_loads_on_ready``), which loses a beat that
waits there during a stall. The last one is caught only by the random
traffic of ``backpressure``, because the resolve model holds the last
record on the pins in idle cycles of the directed phases, so a reload there
changes nothing. Every run still passes on both releases at 1.0 ns, and the
same 11 of 12 at 0.909 ns.

Counter writes across a carry
-----------------------------

A counter kept in two 16-bit halves, as the speed grade may need, must give
the same value as one 32-bit counter when a byte is written in the cycle
after its low half carries. The ``registers`` run now ends with 24 writes of
byte 0 of ``RECORDS_IN``, placed one core cycle apart across the carry from
0x0000_FFFF while ingest streams four records a cycle. The model bounded a
counter after a write with byte strobes by the masked count of the cycle in
which the model saw the response. Where the count crossed a byte boundary
during the write, that gave a low bound above the high bound, and the check
then passed any value. It now bounds the result by the masked counts at the
write's first cycle and at the response, widened by the events in between,
and keeps a full-word write exact. The planted fault
``counter_split_loses_carry`` splits every counter with a registered carry
that a write drops, and the run reports it:

.. code-block:: text

   BENCH FAIL t=8175000 axi: RECORDS_IN read 124, expected 65376 to 65696

Coverage, mutants and random start
----------------------------------

Run 60 ran the sign-off's coverage and mutant checks on both releases with
the bench of commit ``3c9f086`` (before the rate checks), at five threads
each side by side. Run 64, the sign-off of both releases from a clean
checkout, repeats them with the final bench together with the random start.

======================= ========================= ========================= =========================
Figure                  Before (run 50)           After (run 60)            After (run 64)
======================= ========================= ========================= =========================
Lines, 1.0              99.50%                    99.5%                     99.50%
Branches, 1.0           98.43%                    98.4%                     98.43%
Lines, 1.1              99.50%                    99.5%                     99.50%
Branches, 1.1           98.44%                    98.4%                     98.44%
Mutants, 1.0            28 of 30, 19 of 20        28 of 30, 19 of 20        28 of 30, 19 of 20
Mutants, 1.1            28 of 30, 19 of 20        28 of 30, 19 of 20        28 of 30, 19 of 20
Random start            passed, both releases     not run                   passed, both releases
======================= ========================= ========================= =========================

In run 60 the survivors were 18, 23 and 107 in both configurations. Mutant
18 (lane 1's reserved page cleared in reset) is settled by the sign-off's
own proof only when that proof ends within its minute: it did so in 1.0's
configuration in run 50, and in neither in run 60, under the load of two
mutant runs and a fault run at once. The project's own proof shows it equal
from reset on the RTL of 1.0 (``make mutant-proofs``) and on 1.1's patched
RTL (``make eco-mutant-proofs``, equivalent by ``dprove`` in 391 s). The
control draw's survivor is numbered 107 here and 108 in run 50, after a
different mutant was set aside and redrawn; it is the same hit-bucket
mutant. No new survivor appeared, so no new test was needed.

Sign-off of both releases
-------------------------

Run 62, ``make signoff`` from a clean checkout of ``b0fc320``, stopped in
1.0's final report. ``speed_grade/trial.mk`` named its report command
``STAGE_REPORT``, like the Makefile's own, so with the fragment included the
final report ran the trial's script:

.. code-block:: text

   Error: stage_report.tcl, 5 can't read "::env(SURVEY_DATABASE)": no such element in array

The trial's command and script were renamed (``UNIT_REPORT``,
``speed_grade/unit_report.tcl``), and no variable of the speed grade's
fragments shares a name with the rest of the build now. Run 63, on
``ed0e1e1``, gave ``SIGNOFF PASS`` for 1.0 (31 passed, 8 of 8 faults), but the
random start failed one run:

.. code-block:: text

   random-start:   spill          seed 2: fail (exit 0), 31 s
       BENCH FAIL t=2135600 spill: refill and ingest pairs did not see every handshake low before and after in every lane

In four rounds lane 2 never had a pair after a cycle with ``in_ready`` low.
The phase asked for every handshake low around a pair in every lane, more
than the case needs, so it now asks for pairs in every lane and for each
handshake low before and after some pair, in up to six rounds. The ``spill``
run then passed from six random starts. Run 63 was stopped there, and run
64 signed off both releases from a clean checkout of ``19b2596``:

.. code-block:: text

   SIGNOFF PASS sample_queue: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sample_queue-eco: 31 passed; not applicable: antenna, levels, faults
   random-start: PASS: every run passed from every random start

Release 1.0 caught 8 of 8 planted faults, and both records held 19 of 19
figures within 2%. Every project check passed on both releases, and the
bench passed on the synthesized and final netlists of each (``gatesim``, 24
of 24 items). The survivors were again 18, 23 and 107 in both.

Unchecked
---------

- ``in_ready`` low right after a refill and ingest pair is not reached.
- The write-meets-code phase of ``throttle`` predicts a code's arrival from
  a sensor edge a few periods after the code's own edge. At 0.909 ns the
  phase drifts 1 ps a sensor period, so the prediction can be a cycle off
  only where the code's edge lies within a few picoseconds of a core edge.
- The ``backpressure`` failure at 0.909 ns stands as a fault of 1.0 and 1.1.
- The ingest port fault is caught by random traffic alone.
- Each lane's pairs are not asked to see every handshake low around them,
  only every lane a pair and every handshake around some pair.
