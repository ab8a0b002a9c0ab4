Runs 81 to 86: sign-off and release of 2.1
==========================================

Run 81: make signoff from a clean checkout
------------------------------------------

Run 81 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``cfd51f2``, with an empty build folder behind the ``build`` link and the
locked files beside the clone, at 8 threads. Its final DEF has the SHA-256
``7eec53dd...``, the same as run 79's. The sign-off passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 834 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  drc          3 of 3 items passed, 1771 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  faults       8 of 8 items passed, 342 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sample_queue: 30 passed; not applicable: frozen, antenna, levels, record

===============================  ======================================  ========================
Figure                           Run 81 (2.1)                            Run 70 (2.0)
===============================  ======================================  ========================
Setup, func, SS                  +30.5 ps (``g_available[12].count``)    +22.9 ps (link writes)
Link register-file writes, SS    +39.7 ps (``link_ram_1`` address)       +22.9 ps
Setup, shift, SS                 +617.1 ps                               +613.6 ps
Hold, FF                         +11.7 ps                                +14.6 ps
Register-file inputs, hold, FF   +18.8 ps                                +37.7 ps
Port-register skew, SS           13.1 ps of 45.5 ps                      16.2 ps
Static IR drop                   1.886% VDD, 1.781% VSS                  1.954%, 1.871%
Power at the workload            95.1 mW, 71.7 mW in the register files  95.1 mW, 71.9 mW
Leakage                          3.20 mW                                 3.22 mW
Cells                            47,884 synthesized, 60,701 placed       47,944, 60,372
Cell area                        8,857.7 um2                             8,816.7 um2
Coverage                         99.51% lines, 98.61% branches           the same
Mutants                          28 of 30, 19 of 20 in control           the same
===============================  ======================================  ========================

VDD's worst point is now a delay buffer of record bank 0_1's clock gate at
(28.8, 109.1) um, one of the buffers that hold the register files back to
their lead, in the channel between record banks 0_0 and 0_1, which keeps a
single M5 pair. The IR figures rest on the register files' typical-only
power and are estimates.

Of the project's own checks, scan (30,211 bits through 8 chains, 136 spare
flops left out), Vt (12.80% SLVT, no SLVT flop or clock gate), spares
(1.59%, 9.07 to 9.80 um, 19 AOI22, 32 inverters, 16 NOR2 and 11 NAND2
within 20 um of ``TEMP_LIMIT`` and the comparator), reset X, random start,
floorplan, pins, sensor drop (0.084% and 0.124%) and the clock report
(register files 44.4 ps ahead at SS, 25.4 ps at FF) passed. ``make
check-views`` failed:

.. code-block:: text

   views: MISS slow tile in hold: top 32.5 ps, gap to flat -5.2 ps
   views: MISS slow tile in hold: top 32.5 ps, gap to sign-off -5.3 ps
   views: FAIL: 2 misses against the sign-off's parasitics and timing

Run 84: the view gap
--------------------

The Liberty view gives ``tile_ready`` 32.5 ps of hold into
``u_reassembly.head_valid`` at the slow corner. The sign-off gives 37.8 ps,
and the place-and-route tool that writes the view gives 39.9 ps when it
times the flat layout on the sign-off's parasitics. The model is therefore
about 5 ps pessimistic on that arc, the safe side at a top, as it is for
``in_lane_valid`` and ``smp_ready`` in 2.0. The gap was added to the view
check's list of explained gaps, and ``make check-views`` passed on run 81's
build at commit ``993c026``. No other own check was run again.

Run 82: the metal-only stage, tried once
----------------------------------------

The stage ran on a rebuild of 2.1's layout in a worktree of its own
(``make final`` at 8 threads gave the DEF of run 81). The change put the
spare inverters ``spare_r01_c02_inv0`` and ``inv1`` into net ``_24735_``,
the data input of ``u_control_registers.counter_write_mask[8]``, which is a
register-to-register net of the AXI domain with fanout 1, no crossing and
about 1.29 ns of setup at SS, 3.5 um from the cluster. ``make metal-final``
took about a minute, and each group of ``make metal-signoff`` ran into a
folder of its own:

================ ================================================== ========
Check            Result                                             Time
================ ================================================== ========
frozen           PASS, 4 of 4: base layers, pins, pin order,        229 s
                 outline
routing          PASS, 6 of 6: no open or short of 62,625 nets, 0   494 s
                 router violations
drc              PASS, 3 of 3                                       1,036 s
lvs              PASS, 7 of 7                                       142 s
equiv            PASS, 6 of 6 (``scan_en`` at 0)                    66 s
slack            PASS, 36 of 36: +30.5 ps at SS, +11.7 ps at FF     578 s
================ ================================================== ========

The frozen figures were ``cells_added 0``, ``cells_removed 0``,
``cells_resized 0``, ``cells_moved 0`` and ``nets_rerouted 4`` (the moved
net, the cluster's tie net and the two new nets). The DEF's cell, pin and
supply sections were byte for byte the release's. The moved endpoint's setup
fell from 1,293.6 to 1,258.8 ps and its hold rose from 80.0 to 92.7 ps. Not
run on the trial: the rest of the configuration (bench, power, IR and the
others), which a real fix runs whole.

Run 83: bench runs at other seeds
---------------------------------

A reading of the drain scheduler suggested that a spill can be chosen on a
bucket that the drain picks in the same cycle. A checker for it was bound
into a scratch copy of the probes bench, and 6,105 seeded runs of its
coverage build were made: every run for seeds 2 to 201, and the six runs
with spill traffic up to seed 685. The checker fired 9 times, always on
bucket 23, the last one scanned. 18 runs failed the bench's own checks; they
are listed with their causes in the verification plan (Known failures) and
kept by ``make bench-seeds``, which fails on all 18 in the coverage build.
They pass in the plain build of the sign-off's bench check.

Run 85: the release run
-----------------------

With run 81's record committed and the view gap explained, the clone of run
81 was moved to commit ``993c026``. It differs from ``cfd51f2`` in the view
check's list of explained gaps, the record, the documents, and in files that
no step of ``make final`` or ``make signoff`` reads: the metal-only stage and
its configuration, ``make bench-seeds`` and its list, and the ``--runs``
option of ``scripts/design_clocks.py``. Then ``signoff run
signoff/sample_queue.toml -D build=build/flow --release`` ran on run 81's
build into a folder of its own.
It passed under the release bars in 85 minutes, beside other runs:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  faults       8 of 8 items passed, 331 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue: 31 passed; not applicable: frozen, antenna, levels

The mutant bars count the design's own bench alone, which leaves survivors
19 and 23 (both proved equal by ``make mutant-proofs``) and 28 of 30 and 19
of 20 caught, and every main figure lies within 2% of run 81's record.

CI (``.ci/run`` with an empty home, four cores) passed on ``993c026`` in 26
minutes, beside runs 85 and 86.

Run 86: make signoff of the release commit
------------------------------------------

Because run 81's own checks had passed only after ``check-views`` was run
again alone, ``make signoff`` ran once more from a fresh clone of
``993c026``, with an empty build folder, the locked files beside it, and
``SIGNOFF_ARGS="-j 6"``, beside runs 85 and CI. Its final DEF has run 81's
SHA-256 (``7eec53dd...``). The sign-off compared its figures with run 81's
record and passed, and every own check passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sample_queue: 31 passed; not applicable: frozen, antenna, levels
   vt: PASS: SLVT share 12.80%, limit 32.00%, no SLVT flop or clock gate
   views: PASS: flat within 1 ps of the sign-off, the views within 5 ps of both or explained
   signoff: passed

