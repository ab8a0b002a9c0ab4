Runs 87 and 88: the faults of 2.1's function
============================================

Run 83 found 18 failing runs of 2.1's bench at other seeds, but only in the
coverage build, because the bench's models drew from the simulator's shared
random stream in an order that each build sets differently. These runs made
the bench repeat across builds, swept 2.1's RTL again and traced every
failure to its cause.

Run 87: a bench that repeats
----------------------------

The bench patch ``eco/bench/01_model_generators.patch`` gives every model a
splitmix64 stream of its own, seeded from ``+seed`` and the model's name. The
plain build of the bench and the coverage build of the probes bench then ran
seeds 2 to 101 of all 16 runs with ``+port_trace``:

============================== ================= ================================
Bench                          Traces equal      Failing runs
============================== ================= ================================
2.1's bench with the trace     0 of 1,600        plain: backpressure 8, 62, spill
                                                 15, 59; coverage: spill 65, 91,
                                                 backpressure 68, 77
with the patch                 1,600 of 1,600    spill 59 in both, same cycle
============================== ================= ================================

Run 83's sweep was then repeated on 2.1's RTL with the patch, seeds 2 to 201
of all 16 runs and 2 to 685 of the six runs with spill traffic, 6,104 runs
in each build on 9 jobs. The plain build took 14.6 minutes (418 runs a
minute) and the coverage build 18.5 (329). Both failed the same 20 runs at
the same simulation times, which ``tests/cases/bench_seeds/failing_runs_2_1.txt``
keeps:

.. code-block:: text

   backpressure 684 runs, 680 passed    reset_core   684 runs, 683 passed
   spill        684 runs, 669 passed    every other run passed
   bench-sweep: FAIL: 20 of 6104 runs failed or gave no verdict

Run 88: causes
--------------

Each failing run of run 83 and of run 87 was traced with ``$display`` probes
bound into scratch copies, and each cause was shown by running the failing
runs on copies with and without the patch that removes it. Two causes are
faults of the design and two are faults of the bench.

==================================== ========================= ============ ====== ================================
Runs (run 87 seeds)                  Check and cycle           Unit         Kind   Removed by
==================================== ========================= ============ ====== ================================
backpressure 510, 672; reset_core    out of order, episode     drain        design ``eco/rtl/10_spill_choice_settle``
180                                  inside a page; 5026,      scheduler
                                     3993, 1615
backpressure 357, 619                idle check; 4028, 4029    drain        design ``eco/rtl/20_scan_hold_release``
                                                               scheduler
spill 59, 115, 137, 158, 164, 214,   pairs coverage item;      testbench    bench  ``eco/bench/50_refill_pair_after_stall``
274, 308, 329, 467, 525, 671         21,655 to 22,420
spill 205, 229, 669                  episode inside a page;    reference    bench  ``eco/bench/30_spill_new_bucket_head``
                                     6527, 4394, 4041          model
==================================== ========================= ============ ====== ================================

Run 83's runs fall into the same four groups (backpressure 68, 109, 267,
658 and spill 163 the race; backpressure 77, 153, 264, 579 the hold; the
eight spill runs the pairs item; spill 222 the model), and spill 111 of a
plain build of that sweep failed a third model check, fixed by
``eco/bench/30_spill_watch_window``.

**The spill-choice race.** The scan probes one bucket a cycle, and the block
of D0 follows the best bucket a cycle late. The last bucket scanned (23)
becomes the best at the edge into the choice, while ``blocked`` still holds
the previous best, so D0 picks bucket 23 in that cycle and the episode goes
ahead on it. Backpressure 510 (``st`` 1 scan, 2 choose, 3 measure, 5 active,
``bb`` best bucket, ``blk`` and ``pick`` a bit a bucket, ``sb`` spill
bucket, ``sf`` spill read):

.. code-block:: text

   cyc=5007 st=1 bb=2  bv=1 busy=0 blk=000004 pick=000000 q1=12 sb=2  sf=0
   cyc=5008 st=2 bb=23 bv=1 busy=0 blk=000004 pick=800000 q1=12 sb=2  sf=0
   cyc=5009 st=3 bb=23 bv=0 busy=1 blk=800000 pick=000000 q1=23 sb=23 sf=0
   cyc=5015 st=5 bb=23 bv=0 busy=1 blk=800000 pick=000000 q1=23 sb=23 sf=1
   BENCH FAIL t=4569000 spill: episode on texture 120 left lane 2 in the middle of a page

The fix waits one cycle (``SPILL_SETTLE``, on state code 6, which 2.1 left
free) between the scan and the choice, and holds the best bucket there. A
pick in the settle cycle is then busy at the choice and the scan restarts.
"In the choice state a valid best bucket is blocked" was proved by induction
on the fixed RTL (30 s) and fails on 2.1's RTL with a 30-cycle
counterexample. The race probe fails all eight race runs on 2.1's RTL at the
race cycle, always on bucket 23.

**The scan's hold.** 2.1 held the best bucket from D0 through the whole scan.
In backpressure 357 lane 2 triggers a scan at 4002 and reaches the high mark
at 4018, so the episode ends at the choice (4027) and moves nothing, but the
held bucket 3 is the only one with records from 4017:

.. code-block:: text

   cycle smp_valid D1 queue  pick  with records  held  state
   4026  1         none      -     3             3     SCAN
   4027  1         none      -     3             3     CHOOSE
   4028  0         none      -     3             3     IDLE
   4029  0         none      3     3             none  IDLE
   4032  1         3, 9      -     3             none  IDLE

The fix holds the best bucket only from the settle cycle to the choice. A
bucket that D0 picked during the scan and that is still busy at the choice
restarts the scan, so over 700 backpressure runs the restarts rose from
about 730 to 5,796 and the spilled records fell by 8%. The race fix alone
does not remove the idle: over backpressure seeds 2 to 701, 2.1 failed the
idle check 3 times, the race fix alone 7 times and both fixes never.

**The pairs item.** In the last phase of the spill run, ``in_ready`` falls only
where a refill beat takes the merge ahead of a waiting ingest beat, two
cycles after that beat. A pair right after it needs L1 to offer nothing for
two cycles and then at once, which the random gaps never gave in these runs.
The order part of the check passed for every pair (150 to 240 a run).

**The model's page count.** A texture's last record left ``smp_*`` while a
new record of it was in A0, so the bucket was freed and the new record
opened a new bucket on a page boundary, as the interface allows. The model
counted the texture's removals across both buckets (5 + 7 + 21 in spill 669)
and reported an odd count at the end of an episode that ended on a boundary.

Not run
-------

No seed at or above 100,000 was run while the faults were diagnosed. The
plain build was not used for the traces of the causes.
