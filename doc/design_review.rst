Design review
=============

The plan was reviewed before design work by readers who had taken no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case. The table keeps the
result. Bench runs are named by their ``+test=`` argument, as listed in the
verification plan.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bucket holding one record of texture T drains empty in the cycle that
       another T record hits it in A1. It is freed and given to texture U in
       A2, so the second record leaves with U's texture or is lost and its tile
       never completes.
     - high
     - Free in two steps. Closing stops matches, and the bucket is freed one
       cycle later only if no record in A1 to A3 refers to it and it is still
       empty, otherwise reopened.
     - ``buckets`` run (drain-empty and hit at every stage offset); RTL
       assertions on one open bucket per texture and no free of a non-empty
       bucket
   * - R2
     - D0 picks ahead from counts that D1 has not yet reduced, picks a bucket
       again after its only beat, reads past the tail and sends stale records.
     - high
     - D0 claims records per lane at pick time and picks only where visible
       exceeds claimed.
     - ``buckets`` run (one-beat buckets back to back); RTL assertion that no
       read passes a tail
   * - R3
     - A link is read in the cycle that the same word is written, so the read
       returns an old pointer and the list jumps into another list.
     - medium
     - Read a link only after its page's second record is visible, or forward
       it from the link write buffer, and read links a page ahead.
     - ``workload`` and ``buckets`` runs (one texture streamed over many
       pages); register-file model stops the simulation on any same-address
       read and write
   * - R4
     - Every macro flush with the core edge cannot hold with two rows of
       result banks, and a flush pin edge has no channel.
     - medium
     - Upper row flush with the north edge, lower row abutting it, a channel
       at every pin edge, narrow channels blocked or given taps.
     - floorplan check in CI (macro positions, orientation, channels); run
       24, routed with no router marker and passing sign-off placement,
       macros and routing
   * - R5
     - A weight of 0 leaves a texture class only aging, so its tiles hold
       their slots and ingest falls far below four records a cycle.
     - medium
     - Weights are the field plus one (1 to 16) and reset to 1; a write of 0
       to the age limit is refused.
     - ``registers`` run (encodings); ``weights`` run (mixed weights
       workload)
   * - R6
     - A lane runs low while the largest bucket has only a half-filled tail
       page; the spill can neither finish nor stop, the drain is paused, and
       ingest deadlocks.
     - high
     - A spill is a bounded episode fixed at its start, moves only whole head
       pages, skips a bucket with an open batch, and the drain serves other
       buckets while ``spill_ready`` is low.
     - ``spill`` run (``smp_ready`` low until all 16 slots are outstanding,
       ``spill_ready`` stalls)
   * - R7
     - After power-up or a core reset while idle, flops behind closed clock
       gates never see an edge, so their synchronous reset never acts.
     - high
     - Every clock gate's enable is forced on in reset; the minimum reset
       length counts the gates.
     - ``reset_min`` run; gate-level simulation of the synthesized and final
       netlists from three random starts and all ones (sign-off runs 22 and
       24); four-state simulation after reset (``make check-reset-x``)
   * - R8
     - Two AXI writes to the sensor control 6 ns apart toggle twice within one
       sensor period and the sensor sees neither; a sensor reset alone makes
       the core take a false code and can leave EN off while the register
       reads 1.
     - high
     - Four-phase handshakes both ways, a busy bit that holds off writes, a
       valid flag on codes cleared by the sensor reset, and a resend of the
       control word when the sensor domain leaves reset.
     - ``throttle`` run (back-to-back control writes); ``reset_sensor`` run
       (mid-traffic and in each handshake phase)
   * - R9
     - A core reset alone while the texture unit and L1 hold traffic lets
       stale results and refills in, and forgotten credits stop ingest. A
       registered ready accepts one beat in the first cycle of reset.
     - high
     - The core reset is the engine's, shared with resolve, the texture unit
       and L1; every port ready and valid is gated by the synchronized reset.
     - ``reset_core`` run (partner models reset alike, access in the first
       cycle after); RTL assertion that no port handshakes in reset
   * - R10
     - A spill empties and frees the bucket whose batch is open in D1 to D3, so
       the batch continues on a bucket given to another texture.
     - medium
     - A spill skips a bucket with a batch open, and D0 never picks a bucket
       being spilled.
     - ``spill`` run (spill started mid-batch); RTL assertion that a batch has
       one texture and ends with ``smp_last``
   * - R11
     - The register files put about 52 mW into the north band; fed at one
       point per bump the drop is near 6%, and the sensor has no grid above
       it.
     - high
     - Feed across each 16 um pad, allow M7 straps, widen M8 and M9 over the
       band, straps over the sensor, size the grid by an IR run at first
       placement.
     - IR analysis at first placement (run 15); release sign-off IR (run 42)
       at each rail's worst bump offset, 1.61% on VDD and 1.56% on VSS, and
       the sensor-pin drop script, 0.13% at the pins' worst offsets
   * - R12
     - Sixteen banks in one row with 5 um channels need about 205 um against a
       190 um core, and each channel must pass about 400 pins and their hold
       buffers.
     - high
     - Record pairs in one north row, result pairs in two rows in the
       north-east corner, channels of at least 6 um, write masks of the record
       and result banks tied high.
     - first placement's congestion map and hold-buffer count; run 40 routed
       with no overflow or router marker and 3,759 hold cells
   * - R13
     - The tree builder puts the register files on a separate macro tree, so
       their clocks arrive off the registers' and hold repair runs out of
       buffers; the AXI tree is balanced at one corner only.
     - medium
     - Register-file clock pins hung on the register tree, aimed slightly
       early; ``clk_axi`` balanced to ``clk_core`` at both corners.
     - clock tree run (skew at both corners, hold-buffer count); run 42:
       mean register arrivals of ``clk_axi`` and ``clk_core`` 11.1 ps (slow)
       and 9.2 ps (fast) apart, hold met at FF by 13.7 ps with 3,759 hold
       cells
   * - R14
     - A cell limit of 96,000 with the size check's factor of 1.5 lets
       synthesis reach three times the estimate.
     - medium
     - The locked cell figure is 64,000, a ceiling of 96,000 synthesized
       cells.
     - sign-off size check

Second review
-------------

A second reading of the plan against the requirements found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bucket of texture T is closing when a T record hits it; the bucket
       is reopened while the next T record misses and allocates a second
       bucket, so a later record matches two buckets. A record that left A3
       before the free check is lost with the bucket.
     - high
     - A1 notes a match on a closing key, and A2 uses that bucket if it was
       reopened and allocates only if it was freed. A bucket is freed only if
       it is still empty.
     - ``buckets`` run, close race in ten lane patterns traced on the RTL;
       RTL assertion and bench probe on one open bucket per texture
   * - S2
     - Four link pointers share a word, so a drain read of one page's link
       can meet a masked write of a neighbour's link. The model's old-word
       answer hides it, and a real register file need not return valid data.
     - medium
     - A link write whose word is being read waits in a one-entry write
       buffer a lane and is forwarded to later reads, so reads are never held.
       The register-file model returns X and stops the simulation on any
       same-address read and write.
     - every run, through the model's assertion; planted fault
       ``link_write_not_buffered``
   * - S5
     - With link reads held while ingest writes their word, writes of one
       word in two consecutive cycles, or two cycles apart with a port
       conflict at a batch boundary, return the held read late and leave an
       idle cycle at ``smp_*``. Three consecutive writes leave two.
     - medium
     - Link reads take priority over link writes. The write waits in the
       write buffer, merges with a later write of its word, and its pointer
       is forwarded to a read of its page, so a crossing waits only for its
       own link.
     - idle check in every run (``throttle`` gave the first case); RTL
       assertion that the write buffer never overflows
   * - S3
     - An asynchronously asserted reset of one domain can make its flops
       metastable while the other synchronous domain samples them, and gated
       outputs change at a live partner's clock edge.
     - high
     - Reset assertion and release are both synchronized, and the same
       synchronized reset resets the flops, forces the clock gates on and
       gates the ports. The minimum reset lengths include the added edges.
     - ``reset_core``, ``reset_axi`` and ``reset_min`` runs
   * - S4
     - Lanes are independent, so up to four tiles can complete in one cycle;
       "in order of completion" left their order open and a queue that takes
       one tile a cycle drops one.
     - medium
     - All tiles that complete in a cycle are queued in that cycle and leave
       in ascending slot order.
     - ``backpressure`` run (lanes out of step, tiles completing together)

Review of the link-read change
------------------------------

The first fix of the drain bubbles gave each lane two slots for held link
reads. Its specification and the interface rule for the idle cycle that
remained were given, with the requirements, to a reviewer who had no part in
the change. The findings below led to the link write buffer that S5
describes, which replaced the slots.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 48

   * - Id
     - Failing case
     - Severity
     - Outcome
   * - L1
     - Two writes of one word two cycles apart, together with a port
       conflict at a batch boundary, hold a read for two cycles and leave an
       idle cycle that the stated rule does not allow.
     - high
     - Reads are never held. A write whose word is read waits in the buffer.
   * - L2
     - Reads of a link that is not yet written (a page not yet full, the
       first page of a list, a head left by a spill) had no stated trigger
       or storage, and slots held by such reads could stop a lane.
     - high
     - The slots are gone. A list that needs a link that is not yet written
       takes it from the write as it happens, or from the buffer.
   * - L3
     - The port rule for the remaining idle cycle excused almost every cycle
       under ingest and could not be checked exactly at the ports.
     - high
     - The rule is gone. A beat is offered in every cycle in which a record
       is due, apart from spill beats and the throttle, and the bench checks
       that in every run.
   * - L4
     - The rule counted acceptance cycles, while the hazard follows the write
       cycles, which stalls and the skid register delay.
     - medium
     - As L3.
   * - L5
     - Three consecutive writes of one word hold a read for three cycles and
       leave two idle cycles.
     - medium
     - As L1. The buffer merges writes of one word, so it never needs more
       than one entry.
   * - L6
     - Any idle cycle at full ingest leaves a backlog that never drains, so
       a mean figure does not meet four samples a cycle.
     - medium
     - As L1 and L3. The backlog phase drains at 4.000 samples a cycle.

Review of the 1.1 GHz speed grade
---------------------------------

The speed grade's plan (the specification's section on the 1.1 GHz
speed grade, then planned) was reviewed twice. The first review (G1 to G4) read the
requirements, the plan's first draft, the draft limits at 1.1 GHz and the
bench of release 1.1 that was to be locked. The second (P1 to P10) read only
the requirements, the specification with the new section and the interface
document, and worked cases through them. The bench, the survey and the plan
were changed before anything is locked.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off adds the first clock's ``+period_ns`` to every bench run, and
       the bench set the sensor period to ten core periods. At 0.909 ns the
       sensor ran at 9.09 ns, 9.1% off its stated 10.0 ns, so the bench
       check's sensor clock item fails and no run sees the true 11:1 ratio.
       The core reset then has more margin in the bench than in the chip.
     - high
     - The sensor period comes from ``+sensor_period_ns`` (10.0 ns), every
       sensor-domain delay is counted in sensor periods, and the reset
       minimums follow one rule and are taken from the run's clocks. Core
       edges are placed from time 0, so the mean period is exact.
     - runs 54 to 56 (every run as before at 1.0 against 10.0 ns), run 58
       (clock items pass at 0.909 ns, ``reset_min`` at 44, 8 and 8 cycles);
       on 2.0's RTL the locked bench at 0.909 ns (run 67, 17 of 17) and at
       1.0 ns with ``reset_min`` at 40, 8 and 8 cycles (run 69)
   * - G2
     - A register placed ahead of the refill merge lets an ingest beat
       accepted with a refill beat of the same texture and lane in one cycle
       be appended first. A register on ``tile_ready`` ahead of the
       last-beat decision moves ``in_credit_valid`` a cycle late.
     - medium
     - Only the valid that drives the refill gate is taken from registered
       state, the merge takes the beat from the port register, and
       ``tile_ready`` keeps a path of one gate to the credit flop. The bench
       gains a directed case for each.
     - ``spill`` and ``backpressure`` runs, faults ``refill_after_ingest``
       and ``credit_one_cycle_late`` (run 59), both caught again on 2.0's
       RTL (run 67's fault check)
   * - G3
     - The first survey counted only ``clk_core`` ends under 91 ps with the
       flow's extraction. AXI paths lose 182 ps, so an AXI end with 150 ps
       at 1.0 GHz would fail by 32 ps and be on no list.
     - medium
     - Time 1.0's and 1.1's routed layouts at 0.909 ns with the sign-off's
       parasitics at both corners, modes and clocks, and place a trial at
       0.909 ns. No AXI end fails (+29.1 ps), and the work list comes from
       both.
     - runs 52 and 53; 2.0's layouts timed at both corners on every clock
       (runs 66 and 67) and by the sign-off (run 68)
   * - G4
     - The requirements give AXI at 500 MHz, synchronous 1:2. Kept at
       500 MHz against 1.1 GHz, the ratio is 2.2 with no fixed phase, and
       every register path becomes an unsynchronized crossing.
     - medium
     - The AXI clock stays the core clock divided by two, 550 MHz, stated
       for integration. See P2.
     - integration notes (section Clocks), run 52 (``clk_axi`` at
       1.818 ns), sign-off ``slack`` of 2.0 (run 68)
   * - P1
     - The ingest port register, loading whenever ``in_ready`` is high,
       takes the pins of a cycle without ``in_valid`` while a beat accepted
       in the stall's first cycle waits in it, and that beat is lost.
     - high
     - Each ingest register loads only when a beat would enter it, decided
       from registered state and the stall, and a waiting beat moves to the
       skid register first.
     - fault ``ingest_port_loads_on_ready``, caught by ``backpressure`` on
       2.0's RTL at 0.909 ns (run 67's fault check)
   * - P2
     - A 550 MHz AXI clock for the same slot departs from the requirements'
       500 MHz and changes the chip's AXI fabric.
     - high
     - None in the design. The requirements fix the AXI clock as
       synchronous 1:2 to the core, so at a 1.1 GHz core the speed grade's
       AXI clock is 550 MHz. That is a clock requirement of the speed grade
       on the chip, not an open miss of the block. The 2.0 block also runs
       at the 1.0 GHz grade's clocks (1.0 and 2.0 ns, reset minimums of 40,
       8 and 8 cycles), because with aligned edges every setup relation
       gains and no hold relation moves. The integration notes state both.
     - integration notes (Release 2.0, Clocks); sign-off ``slack`` on
       ``clk_axi`` at 1.818 ns (run 68); bench of 2.0 at 1.0 and
       2.0 ns (run 69)
   * - P3
     - Two output entries, both full, send with ``spill_ready`` high in two
       cycles in a row, so with a beat written at once behind them the spill
       could send three beats in three cycles.
     - medium
     - None in the change: the reservation of two spill beats and the read's
       latency keep a third beat three cycles behind the first, as now. The
       plan states why, and the bench now checks the rate.
     - spill rate check in every run, fault ``spill_third_beat`` (caught on
       2.0's RTL in run 67's fault check)
   * - P4
     - A counter split at bit 16 with a pending carry, written in byte 0
       alone, loses the carry (0x0003_0000 in place of 0x0004_0000).
     - medium
     - On a write the high half takes the written bytes and the others from
       the high half plus the carry, and the low half's carry of that cycle
       is dropped with its increment, as the interface drops it.
     - ``registers`` run (24 writes of byte 0 placed across a carry out of
       bit 15), fault ``counter_split_loses_carry`` (run 67's fault check).
       2.0 keeps whole counters, whose worst bit met with +22.2 ps (run 67)
   * - P5
     - The stated cause of the zero-page episode (refills) cannot occur,
       because refill needs every lane above the high mark. An episode that
       moves pages also holds its bucket for about six cycles before its
       first beat.
     - medium
     - The cause is the drain, which frees pages during the scan, and the
       text says so. Episodes that move pages keep their hold, which lies
       within the bench's window around a spill beat.
     - ``backpressure`` at 0.909 ns, failing on 1.1 (run 58) and passing on
       2.0 (run 67)
   * - P6
     - The throttle follows a strobe by 23 to 24 core cycles at 1.0 GHz, but
       by 25 to 26 at 0.909 ns, and the interface gave only the first.
     - medium
     - The interface gives the latency in sensor periods and core edges,
       with the counts at both clock sets. The bench derives it from the
       clocks.
     - ``throttle`` run at 0.909 ns (run 58, and on 2.0's RTL run 67)
   * - P7
     - The plan's reset paragraph counted the margin without the rule's 2 ns
       and two edges, so 40 cycles looked enough at 1.1 GHz.
     - low
     - The count is derived from the rule alone: 39.27 ns, 44 cycles. 40
       cycles would fall 2.9 ns short.
     - ``reset_min`` at 0.909 ns (run 58, and on 2.0's RTL run 67) and at
       1.0 ns with 40 cycles (run 69)
   * - P8
     - One read pointer selecting 230 to 265 multiplexers along a pin row
       costs a buffer tree, not 20 ps.
     - low
     - One copy of the pointer for each group of 8 to 16 bits.
     - routed layout of 2.0 (run 67): ``smp_ready`` +106.3 ps,
       ``spill_ready`` +33.8 ps, ``tile_ready`` +44.2 ps
   * - P9
     - Clocking the link register files later to save the spill write path
       costs their read path and their input hold as much.
     - low
     - The registered nonzero flag comes first, and the clocks move only if
       the read setup and input hold at both corners leave room.
     - routed layout of 2.0 (run 67): the link writes met with +15.5 ps
       without the flag, and the register files' clocks were not moved
   * - P10
     - The sensor-pin drop at 1.1 GHz, the slot register of the credit, and
       the test-mode path of a copied reset stage were left undecided.
     - low
     - About 0.14% at the sensor's pins. The slot register loads every cycle
       without an enable. The copy sits behind the test-mode bypass.
     - specification (Release 2.0), slot register without an enable in the
       RTL, the copied reset stage not needed (``spill_valid`` +28.5 ps, run
       67), sensor-pin drop of 2.0 (run 68)

The review also worked cases that held: the budgets inside the block (479,
429, 379 and 329 ps, and 758 ps on AXI), the reset counts at both clock
sets, the core reset's handshake with the sensor domain, the AXI reset's
32-cycle wait at 1.818 ns, a refill beat and an ingest beat accepted in one
cycle, the two-entry stages against the port and skid registers with ready
toggling, the tile credit with ``tile_ready`` low in the last beat, the
credit's crossing from the north-east to the west pins in 479 ps, a counter
read in its carry cycle, the crossings bounded at 0.909 ns, the paths between
the core and AXI domains at one core period, 57.2 mW of register files for IR
and a drop of about 1.8%, and the SLVT share of the trial.

Review of the spare plan (release 2.1)
--------------------------------------

The plan of release 2.1 (the specification's section Release 2.1, in its
first draft) was read by one reviewer against the requirements alone, who
worked the spare clusters, the grid, the expected ``TEMP_LIMIT`` fix and the
metal-only procedure through it. Four findings changed the plan and the
flow before the sign-off layout was built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ``TEMP_LIMIT`` fix mapped onto the throttle set with a
       combinational select misses setup. Timed at SS on the sign-off
       parasitics of run 76 with the spares rewired in a scratch session, the
       path from ``temp_release`` through the zero detect, an ``INVx1``
       driving 11 pins and the multiplexers to ``throttled`` ends at
       -199.3 ps (-88.3 ps with the select split over four inverters).
     - high
     - The fix registers "release code is 0" in a spare flop, which gave
       +87.3 ps in the same trial. ``TEMP_LIMIT`` changes only by an AXI
       write, so the throttle takes a new release code one core cycle later.
     - the scratch timing trial of the review (not a committed check); the
       fix's own metal-only stage and sign-off when it is made
   * - S2
     - A fix that takes the spare flop, a ``DFFHQNx1``, adds a working flop
       outside every chain, and the scan check, which skipped every spare,
       would pass it.
     - medium
     - The spare flop is an ``SDFHx1`` with its scan enable and input tied
       low, which a fix stitches into a chain in metal. The scan check fails
       on a spare flop whose output is used but that is on no chain.
     - ``make check-scan`` and its bad case ``spare_unscanned``
   * - S3
     - The spares and their tie nets are dont-touch, so the metal-only stage
       cannot disconnect or connect their pins (ODB-0369, ODB-0370).
     - medium
     - The stage clears dont-touch on the mapped spares and their tie nets
       only, and the ``[frozen]`` check shows that nothing else changed.
     - the metal-only trial and its ``frozen`` check
   * - S4
     - CI's spare check ran on the DEF of global placement, where cells still
       lie over the sensor's keep-out and below the core, and failed with six
       misses (``u_reset_sync_axi.u_bypass_invert`` 19.8 um from every kind).
     - medium
     - On a placed DEF the check leaves such cells out and does not judge the
       share. The final DEF is held to both, and a cell over a keep-out there
       is a miss.
     - ``make check-spares-placed`` in CI, ``make check-spares``
   * - S5
     - The metal-only stage starts from the database that ``make final``
       rebuilds, and nothing shows that the rebuild is the released layout.
     - low
     - The stage compares the rebuilt final DEF with the released one by its
       SHA-256 and stops on a difference.
     - the metal-only stage's base check
   * - S6
     - The integration notes did not say how a metal-only fix is made and
       signed off.
     - low
     - The integration notes have a section on release 2.1 with the
       procedure.
     - integration notes, Release 2.1

The review also worked cases that held: the cluster's 3.40 um of row, 1,132
spare cells and 1.47% of the standard-cell area in run 75, 136 grid clusters
and 14 empty grid cells, the staggered grid's 8.38 um to the farthest point,
the worst free row site 9.97 um from an ``AOI22x1`` at the corner of the
sensor's keep-out, the fix's counts against the throttle set (12, 16, 8 and 4
against 10, 12, 6 and 3) and against the spares within 20 um (19, 30, 15 and
11), the tie cells' 13 and 22 loads, the spares fixed, tied and open in the
final DEF, and the equivalence check of the layout with spares.

Review of the functional fixes in metal (release 2.2)
-----------------------------------------------------

The plan of release 2.2 (the specification's section Release 2.2, in its
first draft) was read by one reviewer with the requirements and 2.1's
documents, RTL, metal-only stage and configuration. Five findings changed
the plan before any fix was made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With ``limit`` 500 and ``release`` 0 the throttle is on at code 520. A
       write of ``limit`` 550 and ``release`` 400 meets the registered select
       that still says "release is 0" for one core cycle, so the effective
       release is the new limit, the throttle clears at 520 and stays off
       until the code passes 550, instead of holding until 400.
     - high
     - In any cycle in which the registered select differs from the zero
       detect, the throttle keeps its state.
     - ``throttle`` run, case of a non-zero release written while throttled
       under release 0; it fails on the fix without the hold
   * - M2
     - The held-out seeds are spent before the gate form of a fix is known,
       and a fix that misses timing at D0's pick (2.1's least-slack
       endpoints) then changes to a registered form that no held-out run has
       seen. An erratum left in the idle check fails about 5 of 830
       ``backpressure`` runs, so "no failure" can't hold.
     - high
     - Each fix is mapped and timed on 2.1's database before its RTL is
       final. The held-out sweep runs last, on the RTL that the change table
       implements, with any erratum listed by seed and trigger.
     - trial timing of each fix and the held-out sweep (run records)
   * - M3
     - ``equiv`` of the metal configuration compares the final netlist with a
       fresh synthesis of the fixed RTL. The seven points of
       ``buckets_in_use`` were never proved between 2.1's netlist and the
       RTL, and against a separately mapped structure they stay undecided,
       which fails.
     - medium
     - The reference keeps 2.1's synthesized netlist where the RTL did not
       change, with the change's gates in the changed cones, and is itself
       checked against the fixed RTL.
     - sign-off ``equiv`` and ``rtl`` of the metal configuration
   * - M4
     - The planted faults patch ``rtl/``, while 2.2's design is a patched
       copy built from ``eco/``. Seven faults have no build step, so the bench
       runs the copy without the fault and the faults check fails.
     - medium
     - The faults are patches of the fixed RTL in ``eco/faults/``, each with a
       build step that makes its own patched copy.
     - sign-off ``faults`` of the metal configuration
   * - M5
     - Run 83 saw an episode end inside a page once in 684 ``spill`` seeds. A
       held-out sweep of 10,000 runs over twelve runs gives about 833
       ``spill`` runs and 1.2 expected hits, so an unfixed fault that rare
       passes about 30% of the time.
     - medium
     - The six runs with spill traffic get at least 2,100 seeds each (three
       expected hits, a 5% chance of missing one), every other run at least
       1,000.
     - held-out sweep (verification plan, Held-out seeds)

The review also worked cases that held: the race window is exactly the
choice state, and a registered form with one wait state on a free state
code exists; a release change from a non-zero code to 0 only delays the
release by a cycle; an AXI reset alone gives the same throttle with either
select, because both codes reset to 0x3FF; the path from the AXI register
into the select flop has about 350 ps at 0.909 ns; the fix and the ``ID``
change fit the throttle set; a renamed register is accepted by ``equiv``;
the scan check traces chains from the netlist, so a stitched spare flop is
found; and RTL and bench changes made as patches leave the locked files in
place.

Cases that held
---------------

The reviews also worked cases that held. The uncontended latency counts eight
cycles against ten. Every register file sees at most one read and one write a
cycle. The record store holds 16 slots of 64 pixels. The pins fit their
edges. The sensor interface closes with about 8 ns of setup slack, since its
outputs are valid 1.5 ns after the sensor clock and are captured on the next
sensor edge 10 ns later.

The locked limits were compared with the requirements item by item. They
agree except for the planned size: the requirements estimate about 48,000
cells, and the locked figure is 64,000, chosen so that the size check's
factor of 1.5 admits 96,000 synthesized cells (R14). The setting is a
ceiling, not a planned size, because synthesis settings alone move the count
by half, so the estimate of about 48,000 and the ceiling of 96,000 stand
side by side.
