Run 25: make signoff from a clean checkout
==========================================

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
738a685 with an empty build folder: synthesis to GDS and views in 7 minutes
49 seconds on eight threads, then the whole sign-off command and the
project's own checks in 65 minutes. The routed DEF is identical to run 24's,
byte for byte, so the layout repeats exactly at a fixed thread count. The
run wrote ``runs/signoff.csv``, which later runs compare with.

.. code-block:: text

   PASS  placement    4 of 4      PASS  macros       15 of 15
   PASS  size         2 of 2      PASS  grid          7 of 7
   PASS  structure    7 of 7      PASS  routing       6 of 6
   PASS  design      14 of 14     PASS  drc           3 of 3
   PASS  bench       17 of 17     PASS  lvs           7 of 7
   PASS  coverage     3 of 3      PASS  power         5 of 5
   PASS  mutants      2 of 2      PASS  ir            2 of 2
   PASS  gatesim     24 of 24     PASS  parasitics    3 of 3
   PASS  crossings    6 of 6      PASS  slack        36 of 36
   PASS  equiv        6 of 6      PASS  corners      11 of 11
   PASS  rtl          7 of 7      PASS  clocks       22 of 22
   PASS  lock         2 of 2      PASS  electrical   13 of 13
   PASS  goals        3 of 3      PASS  sdc          24 of 24
   PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   N/A   antenna      the kit has no antenna rules
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sample_queue: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   signoff: passed

Lines of the report:

.. code-block:: text

   setup/func/SS        0.034756 ns, tile_ready to u_reassembly.out_data[197]$_DFFE_PP_/D
   output_setup/func/SS 0.14797 ns, u_drain_scheduler.smp_lod[0]$_DFF_P_/QN to smp_lod[0]
   hold/func/FF         0.013737 ns, u_drain_scheduler.rotate_mask[11] to rotate_mask[7]/SI
   setup/shift/SS       0.72409 ns
   port_skew/func/SS/clk_core  0.013181 ns (at most 0.05), 0 of 2328 port registers over
   slew/func/TT         23.938 ps (at most 60), 0 of 10236 pins over
   drop/VDD             1.5689 % (at most 2), 11 mV at u_queue_manager.record_bank_1_1 clock gate
   drop/VSS             1.2769 % (at most 2), 8.94 mV at clkbuf_2_1__f__11572_
   lines                99.481 % (at least 90), branches 98.592 %
   all                  26 of 30 caught, control 19 of 20
   cells                47050 cells (at most 96000), buffers and ties aside; 64000 planned

The project's own checks in the same run:

============================== ===================================================
Check                          Result
============================== ===================================================
Scan shift, final netlist      8 chains (1,644 to 1,645 flops on clk_core, 304 on
                               clk_axi, 55 on clk_sensor), 29,357 bits compared
SLVT share                     6.32% of 61,643 cells (at most 32%)
Four-state reset               16 control outputs known in 400 idle cycles
Floorplan and scan             utilization 56.43%, aspect 1.602, macros, channels,
                               sensor keep-outs, pin order, layers M2 to M7, chains
Sensor pin drop                0.118% VDD, 0.025% VSS (at most 1%)
============================== ===================================================

What the run left out or estimated, as the report notes: the register files
and the sensor are black boxes timed and powered by their Liberty views
(typical-only for the register files, so their paths, power and IR drop are
estimates); ASAP7 has no LVS deck, so LVS traced the GDS metal to the cell
pins; the DRC deck ran on 59 of the die's 294 windows, and 47,162 markers in
12 rules that stock blocks also break were not judged; gate-level
simulation has no delays; 7 of 34,301 compare points of the RTL check rest on
random runs. The bench used here is that of commit 738a685. The later bench
with the sharper mutant tests passed lock, design, bench, coverage, mutants
(28 of 30, 19 of 20) and gate-level simulation on the same netlists.

Run 26 repeated ``make signoff`` (without ``--record``) on commit 57a295b,
which adds the sharper bench and the goals that hold the frozen outline,
in the same clone with its build up to date, so the layout stages were not
run again. It gave ``SIGNOFF PASS sample_queue: 29 passed``, with the
record check comparing 16 figures with run 25's and the 5 goals of the
outline passing, and every project check passed. The figures were those of
run 25 but power, 85.1 mW against 85.6 mW, because the workload run's
activity moved with the bench. Mutants: 28 of 30 and 19 of 20.
