Runs 44 to 46: bench gaps of release 1.0
========================================

Release 1.0 left three gaps in the bench: the link write buffer forwarded a
pointer in one cycle of one run, the closing-key mutant of the second draw
had no directed test, and two survivors of the default draw were undecided.
This run changes the testbench, its probes and the mutant proofs only. The
RTL, constraints and flow are those of release 1.0, and the bench still has
twelve runs, because sign-off takes no more. The new parts run as phases of
``buckets`` and ``spill``.

Link write buffer
-----------------

The probe file now counts, a lane each, every way in which a link read meets
a link write (the verification plan's Probes section lists the counts). On
the bench of release 1.0 the counts confirmed the old table: a read and a
write of one word in one cycle came in nine runs, a read of a buffered word
in five of them, a forwarded pointer once (``reset_sensor``, lane 2) and a
merge never.

A forward needs a list to cross onto a page one cycle after that page's
link write was held back by a read of the same word, so the drain must catch
up with ingest at exactly that point. A sweep of about 2,200 scenarios found
the shape that does it: a few textures in turn, a backlog of 12 to 20 beats
built with ``smp_ready`` low, then more beats while the drain catches up.
Eight such scenarios, in each of eleven lane patterns, form the link-buffer
phase of ``buckets``. With the probe bound, every lane of every pattern must
count each case, or the run fails. Run 45, ``+test=buckets +probes``:

.. code-block:: text

   link buffer: lanes 1111, cycles by lane, read and write of one word 21 21 21 21, read of a buffered word 13 13 13 13, merged writes 3 3 3 3, forwarded 5 5 5 5
   link buffer: lanes 0001, cycles by lane, read and write of one word 21 0 0 0, read of a buffered word 13 0 0 0, merged writes 3 0 0 0, forwarded 5 0 0 0
   link buffer: lanes 0101, cycles by lane, read and write of one word 22 0 21 0, read of a buffered word 13 0 13 0, merged writes 3 0 3 0, forwarded 5 0 5 0
   link buffer: lanes 1110, cycles by lane, read and write of one word 0 21 21 22, read of a buffered word 0 13 13 13, merged writes 0 3 3 3, forwarded 0 5 5 5

The reference model checks every record that leaves. Over the whole
``buckets`` run the four lanes counted 527 cycles with a read and a write of
one word, 286 reads of a buffered word, 66 merges and 110 forwarded
pointers, against 68, 0, 0 and 0 before.

Closing-key mutant
------------------

The mutant of the second draw clears bit 6 of the closing key whenever
bucket 9 closes (the check names the expression, and its mutated netlist
shows the term of bucket 9 and bit 6). A texture that equals the closing
key with that bit cleared then joins the closing bucket instead of taking
its own. Run 27 proposed to send the near texture one cycle after the beat
that keeps the bucket open, but with ``smp_ready`` high the drain picks each
of the two records alone as it becomes visible, so the wrong join leaves no
mark at the ports.

The closing-key phase of ``buckets`` therefore holds the lone sample of
texture ``ffff`` at ``smp_*`` while seven beats of three other textures fill
the drain behind it. ``smp_ready`` is then high for exactly one cycle, and
``ffff`` is sent so that it is accepted in the edge at which the sample
leaves. Its bucket is marked closing in the next cycle while ``ffff`` is in
A1, which keeps the bucket open, and the next beat carries ``ffff`` with one
bit cleared in each lane, or ``0000``. The stalled drain picks the reopened
bucket only once both beats are visible, so a wrong join leaves in a batch
of ``ffff``. Zero to 23 one-beat textures held ahead of ``ffff`` move it
through the buckets, and five beats cover the 16 bits and ``0000``. The
probe confirms the alignment:

.. code-block:: text

   buckets: the closing key met in A1 in 24 of 24 buckets

Two copies of the RTL were run with the new bench (Verilator, assertions
left out as in the mutant check, no probes): one with the patch of the
proof list, which holds every term at 0, and one with only the term of
bucket 9 and bit 6 at 0. Both fail ``buckets``:

.. code-block:: text

   BENCH FAIL t=6260000 smp: texture 0 inside a batch of texture ffff
   BENCH FAIL t=6849000 smp: texture ffbf inside a batch of texture ffff

The sign-off mutant check with ``--seed 2`` after the change (run 45)
reports the mutant caught. Its proof entry and patch are removed from the
proof list.

Spill-count and hit-bucket survivors
------------------------------------

The spill-count mutant (23) keeps bucket 14 non-empty for D0 after a spill
beat takes its last available record in every lane. D0 would then pick a
batch of no records and send a beat with no lane set, which the model
rejects. The spill sizing never does this, because it keeps the last full
page of every list. The new phase of ``spill`` asks, in 23 rounds, for more
pages than a bucket of three whole pages a lane holds, and then falls below
the mark with no bucket to move. Every episode moved exactly 4 of the 6
records a lane, no record moved in the last part, and the probe counted no
spill beat that left a bucket without an available record in any run:

.. code-block:: text

   spill: spill beats so far in 21 of 24 buckets, not in 20 21 22, 0 left without an available record

The mutant is therefore not shown by any test. Its proof at the unit fails
to close because the head and tail offsets and the visible records are free
inputs of the drain scheduler, while the counts that they must agree with
are its own. A proof needs the queue manager and the drain scheduler in one
miter.

The hit-bucket mutant (107 before this change and 108 after it, because the
two control draws differ in one other mutant, and 106 in run 27) changes
lane 1's bucket only when a lane both hits an open bucket and matches the
closing key, which needs two open buckets with one key. The bucket probe checks in every cycle
that no two open buckets hold one texture, and it never fired. No test can
show the mutant while that holds.

``scripts/mutant_proof.py`` takes ``--budget`` and ``--engine`` to override
the proof list for a longer attempt, and runs as before without them. Both
proofs ran side by side with ABC's ``pdr`` and a budget of 2,700 s each
(run 46):

============================= =========== ===================================
Proof                         Result      Depth, time
============================= =========== ===================================
drain_scheduler_nonzero_spill undecided   ``bmc3`` 7 frames clear in 120 s,
                                          ``pdr`` still at frame 6 when the
                                          budget ran out
bucket_match_hit_closing      undecided   ``bmc3`` 7 frames clear in 120 s,
                                          ``pdr`` at frame 6, stopped by its
                                          own limit at 2,558 s
============================= =========== ===================================

.. code-block:: text

   mutant proof bucket_match_hit_closing: UNDECIDED (pdr, 7 frames clear, 2700 s), expected equivalent: FAIL
   mutant proof drain_scheduler_nonzero_spill: UNDECIDED (pdr, 7 frames clear, 2700 s), expected equivalent: FAIL

After ``&scorr`` the hit-bucket miter keeps 2,204 of its 2,212 latches, so
induction merges almost nothing without the one-key-per-open-bucket
invariant, which a lemma of the proof list cannot state because it relates
registers of one copy.

Results
-------

The sign-off mutant check ran with ``-j 4`` before the change in the default
draw and with ``-j 2`` in the other runs, while the two proofs held two of
the four threads of this job. The runs before the change used a clean
export of the release commit.

.. code-block:: text

   before, default draw (run 44)
   PASS  mutants      2 of 2 items passed, 346 s
         note: survivor 18 (all): rtl/queue_manager.sv:564: u_queue_manager.g_pages[1].next_free_q[2] stuck at 0 ...
         note: survivor 23 (all): rtl/drain_scheduler.sv:179: '|left_if_not' stuck at 1, in the logic of u_drain_scheduler.g_available[14].nonzero_q
         note: survivor 107 (control): rtl/bucket_match.sv:176: u_bucket_match.a1_hit[1] stuck at 0 ...
   before, --seed 2 (run 44)
   PASS  mutants      2 of 2 items passed, 563 s
         note: survivor 4 (all): rtl/bucket_match.sv:357: 'close_first[bucket] & bucket_key[bucket][position]' stuck at 0, in the logic of u_bucket_match.close_key
   after, default draw (run 45)
   PASS  mutants      2 of 2 items passed, 754 s
         note: survivor 18 (all): rtl/queue_manager.sv:564: u_queue_manager.g_pages[1].next_free_q[2] stuck at 0 ...
         note: survivor 23 (all): rtl/drain_scheduler.sv:179: '|left_if_not' stuck at 1, in the logic of u_drain_scheduler.g_available[14].nonzero_q
         note: survivor 108 (control): rtl/bucket_match.sv:176: u_bucket_match.a1_hit[1] stuck at 0 ...
   after, --seed 2 (run 45)
   PASS  mutants      2 of 2 items passed, 579 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)

   mutants.csv of the last run:
   4,all,caught,test=buckets,"rtl/bucket_match.sv:357: 'close_first[bucket] & bucket_key[bucket][position]' stuck at 0, ..."
   mutant 4, test=buckets: BENCH FAIL t=6849000 smp: texture ffbf inside a batch of texture ffff

===================== ================== ==================
Item                  Before             After
===================== ================== ==================
Mutants, default,     28 of 30           28 of 30
all
Mutants, default,     19 of 20           19 of 20
control
Mutants, seed 2, all  29 of 30           30 of 30
Mutants, seed 2,      20 of 20           20 of 20
control
Coverage, lines       99.352 %           99.496 %
                      (1,379 of 1,388)   (1,381 of 1,388)
Coverage, branches    98.235 %           98.431 %
                      (501 of 510)       (502 of 510)
Bench, Verilator on   5.7 s              9.5 s
the RTL, 12 runs      (``buckets`` 0.7,  (``buckets`` 3.2,
                      ``spill`` 0.9)     ``spill`` 1.7)
===================== ================== ==================

Mutant 18 of the default draw survives the check as before, and the proof
list proves it equal from reset (not run again here). The second draw's
count of 29 before the change includes the register-file clock probe, which
catches one mutant that the bench alone does not.

The first bench of this change lost one line of coverage, the rescan of a
spill that finds no bucket to move (``drain_scheduler.sv`` line 922), which
some run had reached only by chance. The last part of the new spill phase
now reaches it on purpose, and the mutant runs after the change were run
again on that bench. The first pair of runs after the change, on the bench
without that part, had given the same counts in both draws. The bench and
coverage check after the change (run 45, ``--only bench,coverage``,
``-j 2``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 275 s
   lines 99.496 % (at least 90), 1381 of 1388 covered
   branches 98.431 % (at least 90), 502 of 510 covered

The same check on the release commit gave 99.352 % and 98.235 % (run 44).
The merge of an incoming link write (``queue_manager.sv`` line 326), never
reached before, is now covered.

The bench times are the sums of the twelve runs, four at a time, on one
build of each bench without the probes' checks. ``make check-random-start
RANDOM_START_SEEDS="1 2 3" NUM_CORES=4`` ran every run in the four-state
simulator from three random starts of the design (run 45):

.. code-block:: text

   random-start:   buckets        seed 1: pass, 47 s
   random-start:   spill          seed 1: pass, 24 s
   random-start: PASS: every run passed from every random start

Not run
-------

Netlist simulation (``gatesim``), the planted faults and the whole sign-off
were not run, because no layout was built for this change. The link-write
fault, applied by hand to a copy of the RTL, still stops ``buckets`` in the
register-file model at 314 ns, before the new phases. The longer
``buckets`` and ``spill`` runs will lengthen the netlist simulations of the
next whole sign-off. ``make mutant-proofs`` was not run with the default
budgets. The counts of the link-buffer probe rest on one seed of the
Verilator build.

Still open
----------

- Mutant 23 (spill count) and the hit-bucket mutant (108) of the default draw
  survive. Neither can be shown at the ports while the spill sizing and the
  one-bucket-per-texture rule hold, and neither proof closed.
- No forwarded pointer came from an entry that had merged a second write.
  It needs three lists to fill and cross onto pages of one link word in three
  consecutive cycles of one lane, and the sweep never produced it.
- The spill phase reached 21 of the 24 buckets, and bucket 14 among them.
