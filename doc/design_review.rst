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
