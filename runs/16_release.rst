Runs 40 to 43: release 1.0
==========================

Run 40 is ``make signoff SIGNOFF_ARGS="--release --record"`` in a fresh clone
of commit ``dc2f2d3`` with an empty build folder on eight threads. It built
synthesis to GDS in 5 minutes 22 seconds and the views after it. The sign-off
command then refused to run, because a release compares the figures with the
record and may not write it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Run 41 wrote the record on run 40's build, with ``--record`` on the checks
that give the recorded figures (bench, size, placement, routing, power and
the timing group, 54 minutes). Commit ``4a0bbad`` holds its
``runs/signoff.csv`` and nothing else. Run 42 is ``make signoff
SIGNOFF_ARGS=--release`` in the same clone at that commit, on run 40's build,
which the make rules found current: the sign-off command with the release
bars, the sensor's IR at its own worst offsets beside it, and the project's
own checks. It took 62 minutes.

.. code-block:: text

   PASS  lock         2 of 2      PASS  macros       15 of 15
   PASS  rebuilt      4 of 4      PASS  grid          7 of 7
   PASS  placement    4 of 4      PASS  routing       6 of 6
   PASS  size         2 of 2      PASS  drc           3 of 3
   PASS  structure    7 of 7      PASS  lvs           7 of 7
   PASS  design      14 of 14     PASS  power         5 of 5
   PASS  bench       17 of 17     PASS  ir            2 of 2
   PASS  coverage     3 of 3      PASS  parasitics    3 of 3
   PASS  mutants      2 of 2      PASS  slack        36 of 36
   PASS  gatesim     24 of 24     PASS  corners      11 of 11
   PASS  crossings    6 of 6      PASS  clocks       22 of 22
   PASS  equiv        6 of 6      PASS  electrical   13 of 13
   PASS  rtl          7 of 7      PASS  sdc          24 of 24
   PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   PASS  goals        8 of 8      PASS  faults        2 of 2
   PASS  record      19 of 19
   SIGNOFF PASS sample_queue: 31 passed; not applicable: frozen, antenna, levels

Lines of the report:

.. code-block:: text

   setup/func/SS         0.016592 ns, refill_lane_valid[2] to u_ingest.u_gate_refill.u_icg/ENA
   output_setup/func/SS  0.074599 ns, u_reset_sync_core.fanout_stage$_DFF_P_/QN to refill_ready
   hold/func/FF          0.013681 ns, axi_wvalid to u_control_registers.wvalid_q$_SDFF_PP0_/D
   setup/shift/SS        0.72423 ns
   port_skew/func/SS/clk_core  0.013646 ns (at most 0.05), 0 of 2327 port registers over
   slew/func/TT          23.581 ps (at most 60)
   drop/VDD              1.6073 % (at most 2), 11.3 mV at u_queue_manager.record_bank_1_1.u_clock_gate.u_icg
   drop/VSS              1.5577 % (at most 2), 10.9 mV at u_queue_manager.record_bank_1_1.u_clock_gate.u_icg
   total                 84.42 mW on the run test=workload, mode func, corner TT
   cells                 48337 cells (at most 96000), buffers and ties aside; 64000 planned
   all                   93.333 % (at least 85), 28 of 30 caught
   control               95 % (at least 70), 19 of 20 caught
   lines                 99.352 % (at least 90), 1379 of 1388 covered
   link_write_not_buffered  caught by bench:run/test=backpressure ... read and write of address
   code_request_one_flop    caught by crossings:synchroniser/u_sensor_interface.code_request

The project's own checks in run 42:

=============================== =====================================================
Check                           Result
=============================== =====================================================
``check-scan``                  pass, 8 chains (1,666 to 1,667 flops on clk_core, 304
                                on clk_axi, 55 on clk_sensor), 29,737 bits compared
``check-vt``                    pass, SLVT 7.26% of cells
``check-reset-x``               pass, 16 control outputs known after reset
``check-random-start``          pass, 12 runs from 3 random starts each
``check-floorplan``             pass, aspect 1.602, utilization 55.43% (reported)
``check-sensor-drop``           pass, 0.087% at the rails' worst offsets, 0.126% at
                                the pins' own worst offsets
``check-views``                 failed: three gaps over 5 ps with no known cause
=============================== =====================================================

The view check compared the views with the sign-off's flat timing and found
three gaps with no listed cause: ``in_ready`` hold +6.5 ps and scan outputs
setup -10.5 ps against the sign-off at the slow corner, and ``tile_ready``
hold -6.1 ps against the flat layout. The flat timing of the same layout in
the views' own tool gives the first two as well, within 0.1 ps, so they lie
between the flow's extraction and the sign-off's. The third is the view's one
hold arc for the whole tile output stage. Commit ``43dddf5`` lists both
causes in ``scripts/compare_views.py`` and prints each interface's worst path
(the same gaps had shown on the layout before the edge M5 pairs, run 39's
grid). Run 43 is ``make check-views`` on run 40's build at commit
``9464de9``, which adds only that script change and documents to the
release commit:

.. code-block:: text

   views: explained: slow in out hold: gap to sign-off +6.5 ps, the flat timing of the same layout gives it too ...
   views: explained: slow tile in hold: gap -6.1 ps, tile_ready loads the whole 256-bit output stage ...
   views: PASS: every gap within 5 ps or explained

``make check-self-test`` passed at the same commit, with every bad case
failing as it must.

Figures against run 25, the last release-like run:

=============================== ============== ==============
Figure                          Run 25         Run 42
=============================== ============== ==============
Setup at SS (ps)                +34.8          +16.6
Hold at FF (ps)                 +13.7          +13.7
Synthesized cells               47,188         48,465
Placed cells                    61,643         59,319
Hold cells                      7,393          3,759
Cell area (um2)                 8,885.7        8,631.9
Utilization                     56.43%         55.43%
Power at the workload (mW)      85.6           84.4
IR drop VDD / VSS               1.57% / 1.28%  1.61% / 1.56%
                                (centred)      (worst offsets)
Backlog drain (samples a cycle) not measured   4.000
=============================== ============== ==============

Power and IR figures rest on the register files' typical-only views and are
estimates. Not run: ``make mutant-proofs`` on the release build (it is not a
sign-off check; on this RTL it proves the free-list reset mutant and leaves
three survivors as misses, run record 10).

The test command of the README, ``.ci/run`` in a fresh clone of commit
``3d3f94f`` with an empty build folder and an empty ``HOME``, passed in 12
minutes: lock, design, bench, coverage and mutants, the flow through global
placement with both equivalence proofs, the early sign-off, the floorplan
check on the placed design, the reset-X and random-start checks and every
self-test.
