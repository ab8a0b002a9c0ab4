Runs 38 and 39: M5 straps in the edge columns
=============================================

Run 35 missed the 2% limit by 0.04% on each rail with the bump array at the
east offsets, VDD at (33.8, 46) and VSS at (8.2, 21). Its layout had 6,469
hold cells, and main now builds with about 3,650, so run 38 first measured
main as it stands.

Run 38: main at the committed offsets
-------------------------------------

``make final NUM_CORES=6`` from an empty build folder took 10 minutes. The
committed feed points fit the layout: ``scripts/bump_sources.tcl`` at the same
offsets writes the same points for both rails. The sign-off ``ir`` check (power
and IR only) gave:

.. code-block:: text

   fail drop/VDD: 2.0477 % (at most 2), 14.3 mV at hold8588 (200.529, 110.7)
        drop/VSS: 1.9569 % (at most 2), 13.7 mV at output2828 (200.475, 114.75)

The worst pins lie in the column of port and hold cells between the halo of
the east result banks (x = 200.26 um) and the core edge (x = 205.63 um), at
y = 105 to 122 um. The column is 5.37 um wide and has one core M5 pair, at
x = 204.15 and 204.34 um, next to the core edge. The M5 pair on the other
side, at 198.75 um, falls inside the halo and is cut there. The last M7 pair
(200.45 and 200.83 um) runs over the column, but it can only reach the rails
through M6 and that M5 pair. The densest cells sit at the banks' pins, 2 to
4 um west of the M5 pair, and draw their current along the 18 nm M1 and M2
rails. Along the row at y = 110.7 um the VDD drop rises from 1.63% at the M5
pair to 2.05% at the halo, while cells at the core edge stay at 1.64%:

.. code-block:: text

   x (um)     200.29  201.01  201.82  202.77  203.80  204.44  205.58
   drop (%)     2.05    2.03    1.97    1.86    1.72    1.63    1.64

So about a fifth of the worst drop arises in the rails inside the column. The
rest builds up in the M8 and M9 mesh from the nearest bumps, about 40 um to the
west, and in the M6 straps that carry the current from the M7 pair to the M5
pair. The worst VDD pin of run 35 sat in the same rows, with the same
profile. At the west offsets run 35's worst pins had the same cause in
the mirrored column beside the record banks: 1.54% at the edge M5 pair
(x = 4.54 um) and 1.78% at the halo (x = 9.3 um).

Run 39: a second M5 pair in each edge column
--------------------------------------------

``flow/pdn.tcl`` now adds one core M5 pair in each edge column, midway between
the outer register-file halo and the edge pair, on the same M5 track phase as
the core pairs. It finds the columns from the placed register files and the
core area. The floorplan log gives:

.. code-block:: text

   [INFO FLW-0720] Edge column M5 pair at x = 6.798 um
   [INFO FLW-0720] Edge column M5 pair at x = 202.062 um

The pairs run over the whole core height, as every core strap does. The rails
now carry the current at most 1.9 um. M7, M8 and M9, the pins, the macros and
the outline are unchanged, and the M2 to M5 and M5 to M6 vias follow from the
grid's existing connections. The layout was built again from the floorplan on
(``make final NUM_CORES=6``, 5 minutes on a copy of run 38's synthesis).

IR drop in percent of 0.7 V, from the sign-off ``ir`` check. The west row runs
the same check on a scratch configuration with feed points from
``scripts/bump_sources.tcl`` at those offsets. Figures rest on the register
files' typical-only views and are estimates.

====== ============ ======== ============ ======== =====================================
Run    VDD offset   VDD      VSS offset   VSS      Worst pins
====== ============ ======== ============ ======== =====================================
35     (33.8, 46)   2.039    (8.2, 21)    2.041    east column, x 200.5 to 200.8 um
36     (33.8, 46)   2.048    (8.2, 21)    1.957    east column, x 200.5 um
37     (33.8, 46)   1.626    (8.2, 21)    1.599    east column, x 200.5 um
37     (17.2, 46)   1.641    (41.7, 21)   1.626    clock buffer at (19.6, 85.9) um
====== ============ ======== ============ ======== =====================================

At the east offsets the check gave:

.. code-block:: text

   drop/VDD: 1.6261 % (at most 2), 11.4 mV at hold8879 (200.475, 110.7)
   drop/VSS: 1.5987 % (at most 2), 11.2 mV at hold8873 (200.475, 113.13)

The worst pins stay at the bank side of the east column, but the row at
y = 110.7 um now rises only from 1.5% at the new pair to 1.63% at the halo.
The sign-off check still reports the run as failed, because the two rows of
``signoff/pending`` for the drop no longer fail, so they are removed.

At the west offsets the new pair takes the west column to at most 1.57%, and
the worst pins move to a clock buffer under the first record bank pair:

.. code-block:: text

   drop/VDD: 1.6414 % (at most 2), 11.5 mV at clkbuf_0__11802_ (19.602, 85.86)
   drop/VSS: 1.6257 % (at most 2), 11.4 mV at clkbuf_0__11802_ (19.602, 85.59)

The west case is now the worse one for both rails, by 0.015% on VDD and
0.027% on VSS, so the bump offsets in the ``Makefile`` are now VDD (17.2, 46)
and VSS (41.7, 21), and ``make power-sources`` wrote both source files again.
The rail file is the one that the west run used, and the sensor file is
unchanged, because the M9 straps are. The project's sensor script on the
voltage files of both runs gives 0.091% (east) and 0.090% (west) at the
sensor's pins, and 0.130% on both rails at the sensor's own worst offsets
(``make sensor-ir`` on run 39), against 0.118% on run 35.

Timing and routing
------------------

The flow's own report after extraction, on the same six threads:

=============================== ============== ==============
Figure                          Run 38         Run 39
=============================== ============== ==============
clk_core setup, slow (ps)       +26.5          +14.5
clk_core hold, fast (ps)        +15.0          +13.8
Logic cells                     58,532         58,470
Hold cells                      3,652          3,701
Utilization                     55%            55%
Global route overflow           1 edge         0
Router markers                  0              0
=============================== ============== ==============

Run 38's overflow is one track on one M6 edge at (75.8, 111.7) um, over the
record banks and far from the edge columns. The new pairs take 0.5% of the M5
capacity, and the global router's M5 demand fell from 123,372 to 120,225.
The worst setup path of run 39 ends at the drain scheduler's counters at
(145.4, 56.2) um, away from both columns, as run 38's did. Its 12 ps loss
was not separated from the change of placement that any grid change brings.
The sign-off ``slack`` check passes all 36 items on run 39:

.. code-block:: text

   setup/func/SS         0.020287 ns, g_available[19].nonzero_q to g_available[6].count[7]
   output_setup/func/SS  0.13821 ns, to spill_valid
   hold/func/FF          0.009716 ns, scan_in[6] to u_control_registers.wstrb_q[2] SI
   setup/shift/SS        0.73324 ns

Not checked
-----------

The sign-off ``routing``, ``grid``, DRC and LVS checks and a whole
``make signoff`` were not run on run 39, and ``slack`` was not run on
run 38. The IR check ran at the east and the
west offsets only, not at other points of the array. The M8 and M9 straps are
unchanged, so the edge columns of bumps stop short of the same straps as
before, and these remain the two candidate worst cases. The west worst pin is
a single clock buffer, so its figure can move with placement. ``make
check-sensor-drop`` was not run through make, but its script was run on the
same voltage files.
