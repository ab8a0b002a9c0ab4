Runs 68 to 72: sign-off and release of 2.0
==========================================

Run 68: the first sign-off of 2.0
---------------------------------

Run 68 was ``make signoff`` in the working build of run 67, on the tree of
commit ``4d75edd`` (2.0's RTL, the locked bench with an empty pending list,
the register files at 3.3 mW for IR), without ``--record``. Every check of
the sign-off passed except ``record``, whose figures were still release
1.0's:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 428 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  faults       8 of 8 items passed, 366 s
   FAIL  record       15 of 19 items passed, 0 s
         cell_area_um2 8816.7, recorded as 8631.9 (within 173)
         period_ns 0.909, recorded as 1 (within 0.02)
         power_mw 95.145, recorded as 84.42 (within 1.69)
   SIGNOFF FAIL sample_queue (not signed off): 30 passed; failed: record

===============================  ========================================
Figure                           Run 68
===============================  ========================================
Setup, func, SS                  +22.9 ps (``spill_left`` to the link
                                 register file 2's write mask)
Setup, shift, SS                 +613.6 ps
Hold, FF                         +14.6 ps
Worst output setup, SS           +65.5 ps (``spill_valid``)
Port-register skew, SS           16.2 ps of 45.5 ps
Static IR drop                   1.954% VDD, 1.871% VSS (limit 2%)
Power at the workload            95.1 mW, 71.9 mW in the register files
Coverage                         99.51% lines, 98.61% branches
Mutants                          28 of 30, 19 of 20 in control
Equivalence with the RTL         10,547 of 10,554 next states by proof,
                                 the 7 bits of ``buckets_in_use`` by 64
                                 random runs of 20,000 cycles
Cells                            47,944 synthesized, 60,372 placed
===============================  ========================================

The IR drop leaves 0.05% of the 2% limit on VDD. The register files are
taken at the larger of their Liberty power and the specification's 3.3 mW
and 1.1 mW, and the 128x64 banks now draw 3.22 to 4.35 mW, so the figure
rests on their typical-only views and is an estimate.

The mutant survivors are those of releases 1.0 and 1.1 under new numbers:
19 (``next_free_q`` loses its reset value, the former 18), 23
(``|left_if_not`` stuck at 1) and 106 (an ``a1_hit`` bit stuck at 0, the
former 107). ``make mutant-proofs`` on 2.0's RTL proved the first equal to
the RTL from reset (``dprove``, 475 s) and gave the bench-caught mutant its
counterexample (6 cycles, 88 s). The proofs of the other two stayed
undecided within their 600 s, as longer proofs did in run 46, so the target fails
and both stay listed as survivors.

Of the project's own checks, scan shift, Vt (14.06% SLVT), reset X, random
start, floorplan, pins and sensor drop passed, and ``make check-views``
failed. That view check was release 1.0's, which compares views written
from the flow's own extraction with the flat layout. Release 1.1 had
written its views from the sign-off's parasitics and compared them with the
sign-off as well, and 2.0 now does the same: ``make signoff`` runs the
sign-off first and the views after it. On run 68's sign-off the new check
gave:

.. code-block:: text

   views: layout: the views' DEF is the sign-off's build/flow/results/asap7/sample_queue/base/6_final.def
   views: explained: slow in in hold: gap to sign-off -12.9 ps, ...
   views: explained: slow smp in hold: gap to sign-off -7.5 ps, ...
   views: PASS: flat within 1 ps of the sign-off, the views within 5 ps of both or explained

The two input holds were traced to the router's timer, which writes the
views: timed flat in that tool, the in-group hold read 63.6 ps
(``in_lane_valid`` into ``u_ingest.port_valid``) and the ``smp_ready`` hold
36.4 ps, as in the views, against 76.5 and 43.7 ps in the sign-off. With
the top's 5% derate removed the views gave the same figures, so the derate
is not the cause. Both gaps lie on the safe side and are listed with their
cause in the check. The ``tile_ready`` hold gap of release 1.1 (6.2 ps) is
gone, at +0.5 ps, because ``tile_ready`` no longer loads the tile output
stage.

Run 69: the bench at the 1.0 GHz grade's clocks
-----------------------------------------------

``make bench-1ghz`` on commit ``bfc9e0a`` ran the locked bench on 2.0's RTL
at 1.0, 2.0 and 10.0 ns through the sign-off's bench check. All 17 items
passed, with the reset minimums taken as 40, 8 and 8 cycles:

.. code-block:: text

   reset_min: minimum lengths 40 clk_core, 8 clk_axi and 8 clk_sensor cycles
   PASS  bench        17 of 17 items passed, 119 s

Run 70: make signoff from a clean checkout
------------------------------------------

Run 70 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh checkout of
commit ``4e4156f`` with an empty build folder and the locked files beside
it, on eight threads. It built the block to GDS, ran the sign-off, wrote the
hand-off views from the sign-off's parasitics and ran every project check.
The final DEF is byte for byte that of runs 67 and 68, so every layout and
sign-off figure equals run 68's, and the record took them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  faults       8 of 8 items passed, 468 s
   SIGNOFF PASS sample_queue: 30 passed; not applicable: frozen, antenna, levels, record
   views: PASS: flat within 1 ps of the sign-off, the views within 5 ps of both or explained
   pins: PASS: every pin equals signoff/sample_queue.pins.tsv in layer, edge, place and order
   PASS: sensor pin drop 0.085% is within 1.0%
   PASS: sensor pin drop 0.121% is within 1.0%
   signoff: passed

The project checks that passed: scan shift through the eight chains (1,692
to 1,693 flops on ``clk_core``, 314 on ``clk_axi``, 55 on ``clk_sensor``),
Vt (14.06% SLVT), reset X (16 control outputs known), random start (every
run from three starts), floorplan (aspect 1.602, utilization 56.16%
reported), pins, sensor drop, views and the clock report:

.. code-block:: text

   clock       corner sinks      count  earliest    latest      mean    spread
   clk_core    slow  register   10159     280.0     309.2     292.2      29.2
   clk_core    slow  macro         20     159.2     222.3     188.1      63.1
   clk_core    fast  register   10159     160.9     186.4     172.6      25.5
   clk_axi     slow  register     317     267.7     276.8     273.5       9.1
   clk_axi     fast  register     317     155.0     160.8     158.1       5.9

Shift mode gives the same insertion, because the tree is the same. The
flow took six minutes to GDS, the sign-off 63 minutes, and the views and
checks eight minutes more. CI (``.ci/run`` with an empty home) passed
on the same commit in 24 minutes beside it, on four threads.

Run 71: a layout with the SLVT flops barred
-------------------------------------------

The plan had the flops and clock gates stay off SLVT, because leakage at the
slow corner rises with every SLVT cell, and run 67's repair had moved 320
scan flops to SLVT. Run 71 took commit ``454a5f6`` through ``make final`` in
a build of its own, on six threads, with ``SDFH*`` and ``DFFH*`` of the
SLVT library added to the flow's barred cells on the command line. The
clock gates were already barred from repair. It closed, with less margin:

==============================  ==================  ===================
Figure (flow extraction)        Run 67              Run 71, SLVT flops
                                                    barred
==============================  ==================  ===================
Setup, ``clk_core`` at SS       +15.5 ps            +2.7 ps
Hold at FF                      +14.8 ps            +14.7 ps
SLVT scan flops                 320                 0
LVT and RVT scan flops          519 and 9,686       947 and 9,578
SLVT share of cells             14.06%              14.70%
Logic cells after routing       60,372              59,091
Hold cells                      3,730               3,408
Router violations               0                   0
==============================  ==================  ===================

The setting was not taken into the release, because the release's sign-off
(run 70) had already started on run 67's layout, and a second sign-off and
release run would not have ended in the session. Run 71 was not signed off.

Run 72: the release run
-----------------------

With run 70's record committed (``1c11f06``), the checkout of run 70 was
moved to commit ``296a0f2``, which differs from ``4e4156f`` in documents and
the record only, and ``signoff run signoff/sample_queue.toml --release`` ran
on run 70's build into a folder of its own. The release bars count the
mutants by the design's own bench alone and compare every main figure with
the record:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 978 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
   PASS  faults       8 of 8 items passed, 462 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue: 31 passed; not applicable: frozen, antenna, levels

It took 64 minutes. Release 2.0 is signed off on this run.
