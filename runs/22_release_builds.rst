Run 65: releases 1.0 and 1.1 from their release commit
=======================================================

Head builds release 2.0 only, so releases 1.0 and 1.1 are built from their
release commit ``19b2596`` by ``make releases-1.x``. Run 65 is that target
on commit ``1b1145c`` with ``NUM_CORES=4`` and no worktree present. It added
the detached worktree ``build/releases/19b2596`` and ran that commit's own
Makefile there: ``make final views`` for 1.0, ``make eco-final`` for 1.1,
the slack group of 1.1's sign-off configuration, and ``make eco-views``.
1.1's views are written from its sign-off's parasitics and reference
registers, so ``eco-views`` cannot run before that group. The whole
sign-off was not run.

The run took 19 minutes 37 seconds, with a peak of 2.0 GB in one process,
while CI ran beside it on four more cores. 1.0 reached GDS after 7 minutes
and its views a minute later, 1.1 reached GDS after 10 minutes, and the
slack group took 8 minutes 46 seconds. An earlier run of the same three make
targets by hand, before the target existed, took 8 minutes in the same
worktree and gave GDS files of the same sizes. That worktree was removed
before run 65.

.. code-block:: text

   route eco: hold repair added 13 cells
   eco: 274 cells added, 86 removed, 679 nets touched
   eco repair: round 1 added 3 cells
   PASS  slack        36 of 36 items passed, 526 s

Both layouts come out as released:

========================================  =================  ============
Figure                                    Released           Run 65
========================================  =================  ============
1.0 logic cells                           59,319 (run 42)    59,319
1.0 router violations                     0                  0
1.1 cells added and removed               277, 86 (run 50)   277, 86
1.1 setup at SS, sign-off parasitics      +18.3 ps (run 50)  +18.3 ps
1.1 hold at FF, sign-off parasitics       +14.3 ps (run 50)  +14.3 ps
1.1 router violations after the repair    0                  0
1.0 GDS                                                      89,705,406 B
1.1 GDS                                                      90,222,690 B
========================================  =================  ============

The flow's own report of 1.0's final database gives +5.9 ps of setup at
the slow corner and +15.2 ps of hold at the fast corner with the flow's
extraction. Both GDS files are copied into the views folders
(``build/flow/views`` and ``build/flow/eco/views`` of the worktree), and the
worktree's build folder takes 4.1 GB.

Pin reference
-------------

``make pin-reference`` then wrote ``signoff/sample_queue.pins.tsv`` from
1.1's final DEF: 1,728 signal pins (267 west, 790 north, 541 east and 130
south), with the two supply pins left out. The file equals the one written
earlier from the hand run. 1.0's final DEF gives the same table, and the
check passes on 1.1's DEF. A copy of that DEF with ``smp_last`` moved up by
0.144 um fails:

.. code-block:: text

   pins:   smp_last: y_um 4.1880 -> 4.3320
   pins: FAIL: 1 pins differ from signoff/sample_queue.pins.tsv

Head's placed DEF at 0.909 ns passes the same check in CI.

Not checked
-----------

Neither release was signed off in this run, so the bench, coverage,
mutants, equivalence, DRC, LVS, IR and the project's own checks were not
judged on these layouts, and neither was 1.0's or 1.1's view check. To
sign both off, run ``make signoff`` in ``build/releases/19b2596`` (about an
hour and 30 GB). Its lock check, run alone there, reported itself not
applicable, because no folder of locked files lies beside the worktree, so
a sign-off there does not compare the locked files.
