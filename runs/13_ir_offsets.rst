Runs 34 and 35: IR drop at every offset of the bump array
=========================================================

Run 25 signed off the drop with the engine's 50 um bump array centred on the
core and a VSS bump at the centre. The block's place under the array is fixed
only at chip level, so the limits (2% per rail, 1% at the sensor's pins) must
hold at every offset. ``scripts/bump_sources.tcl`` now takes the offset of
each rail's array in um (``make power-sources`` passes it), and the register
files are taken at the larger of their Liberty power and the specification's
estimate (0.051 mW added to every 128x64, see the sign-off configuration).
The script still stops on a pad wholly inside the core with no strap of its
rail under it. On a copy of run 25's database with four VDD straps removed
from M9 it gave:

.. code-block:: text

   removed 4 VDD straps on M9 between x = 20 and 40 um
   ERROR: no VDD strap on M9 under the bump at (29.84, 41.96)

Worst offsets
-------------

Each rail is analysed alone, and the VSS array is the VDD array moved by half
a pitch in both directions, so one rail's worst offset is the other's moved
by 25 um, apart from the 2.6 um (old grid) or 0.56 um (new grid) between
their straps. Between 8 and 15 bumps of a rail fall over the block. The
highest current density is the record-bank row along the north edge and the
result banks in the north-east corner. A resistive-sheet model of the M5 to
M9 mesh, loaded with the placed cells and macros at their sign-off power,
was solved for each rail on a 2.5 um grid of offsets across one pitch, then
on 0.5 um steps around the worst. It is not part of the project and only
ranks offsets, because it leaves out the vias and the lower layers: for VDD
at (19.8, 46) it read 2.44% where sign-off found 2.12% on run 25's grid, and
1.16% where sign-off found 1.49% on run 35's.

Every worst case has eight bumps of its rail in reach, with an edge column of
bumps just short of the last M9 strap of its rail (a pad that crosses the
core edge feeds only the straps under its part inside the core) and the next
row above the top one just short of the north edge. With the west column
gone, the west end of the record row lies about 45 um from the nearest bump.
With the east column gone, the port cells between the result banks and the
east edge lie about 50 um from it. Both edges of each band are set by strap
positions, so they moved with the grid change:

============== ================ ================ ================
Worst for      Run 25's grid    Run 35's grid,   Run 35's grid,
               (west)           west             east
============== ================ ================ ================
VDD            (19.8, 46)       (17.2, 46)       (33.8, 46)
VSS            (42.2, 21)       (41.7, 21)       (8.2, 21)
sensor, VDD    (19.5, 4)        (14.5, 4)        \
sensor, VSS    (41, 29)         (9, 29)          \
============== ================ ================ ================

The model ranked the west case first. Sign-off found the east case worse on
run 35's grid, where the model's coarse cells miss the narrow column of port
cells beside the result banks, so the east case of run 25's grid was not run.

The sensor's pins see their largest drop when the bottom row of bumps stops
just short of the south edge. The sensor draws 0.5 mW and its drop comes from
the cells around it, so it stays far under 1% everywhere.

Run 34: run 25's layout at the worst offsets
--------------------------------------------

.. code-block:: text

   FAIL  ir  0 of 2 items passed
        fail drop/VDD: 2.1237 % (at most 2), 14.9 mV at _51170_ (9.126, 107.46)
        fail drop/VSS: 2.1534 % (at most 2), 15.1 mV at input1672 (9.099, 107.19)

The drop map (``ir/VDD.voltage.csv``) peaks over the west end of the record
row, x 5 to 9 um and y 103 to 122 um, and falls off toward the bumps at
(49.6, 88.0) and (49.6, 38.0). Within 5 um of a VDD bump the drop averages
1.1 to 4.4 mV against 14.9 mV at the corner, so most of it is lateral,
through the M8 and M9 mesh, as in run 24. Run 24 had found that mesh at its
limit for straps of 0.5 um and wider, which need 0.5 to 1.0 um of spacing and
so cover at most 33% of the layer for each rail.

Run 35: narrow M8 and M9 straps
-------------------------------

Below 0.5 um the kit asks only 0.04 um of spacing on M8 and M9. Run 35 draws
both layers as 0.48 um straps at 0.08 um spacing, one pair every 1.12 um,
which covers 43% of each layer for each rail against 31% before. Nothing
else changed: M7 keeps its straps, M8 and M9 carry no signals, and the
outline and macros stay where they were. The layout was built again from the
floorplan on (``make final NUM_CORES=3``) in 9.5 minutes, and the feed
points were written again for the new straps.

IR drop, in percent of 0.7 V, from the sign-off ``ir`` check (power and IR
only, each on its own scratch configuration with the locked limits) and the
project's sensor check on the same voltage files. Offsets are in um from the
centred array. Figures rest on the register files' typical-only views and
are estimates.

======= ============ ======== ============ ======== ================
Grid    VDD offset   VDD      VSS offset   VSS      Sensor VDD / VSS
======= ============ ======== ============ ======== ================
run 25  (0, 0)       1.559    (0, 0)       1.268    0.118 / 0.025
run 25  (19.8, 46)   2.124    (42.2, 21)   2.153    0.102 / 0.117
run 35  (19.8, 46)   1.486    (42.2, 21)   1.450    0.082 / 0.081
run 35  (17.2, 46)   1.779    (41.7, 21)   1.749    0.084 / 0.082
run 35  (14.5, 4)    1.354    (9, 29)      1.787    0.118 / 0.117
run 35  (0, 0)       1.407    (0, 0)       1.065    0.100 / 0.018
run 35  (10, 0)      1.346    (40, 30)     1.353    0.100 / 0.052
run 35  (33.8, 46)   2.039    (8.2, 21)    2.041    0.084 / 0.082
======= ============ ======== ============ ======== ================

The first row has no register-file addition (run 26's configuration), and the
(10, 0) and (40, 30) row takes the grid points that the sheet model ranked
worst for each rail (table below). At the west offsets run 35 holds, with the
worst again at the north-west corner, but at the east offsets it misses by
0.04% on each rail:

.. code-block:: text

   PASS  ir  drop/VDD: 1.7793 % (at most 2), 12.5 mV at hold8333 (9.099, 117.72)
             drop/VSS: 1.7494 % (at most 2), 12.2 mV at hold10276 (8.343, 117.99)
   FAIL  ir  drop/VDD: 2.0391 % (at most 2), 14.3 mV at hold13783 (200.799, 121.5)
             drop/VSS: 2.0411 % (at most 2), 14.3 mV at hold8734 (200.529, 109.35)

At the east offsets the drop map shows 1.3 to 1.45% over the result banks at
x 175 to 190 um and 2.0% in the column of port cells at x 200 to 205 um,
y 90 to 125 um, so nearly a third of it arises in the last 10 um to the edge.
The narrow straps took the west end of the record row from 2.12% to 1.78%, a
cut of 16%, and would need a further 2% or more at the east edge. The east
offsets are committed as the sign-off sources and stand in signoff/pending
until the grid there is strengthened, for example with denser M7 straps in
the column of port cells, which the next run must check against the M7
signal tracks that the 256-bit buses use there.

The sheet model over a 5 x 5 grid of offsets in steps of 10 um, on run 35's
grid, for VDD and VSS (ranking only, see above):

======== ============ ============ ============ ============ ============
dy \\ dx 0            10           20           30           40
======== ============ ============ ============ ============ ============
0        0.94 / 0.35  1.14 / 0.70  0.95 / 0.42  0.92 / 0.43  0.93 / 0.74
10       0.53 / 0.40  0.77 / 0.74  0.54 / 0.45  0.52 / 0.49  0.66 / 0.80
20       0.35 / 0.45  0.58 / 0.81  0.34 / 0.50  0.35 / 0.58  0.55 / 0.91
30       0.41 / 0.70  0.60 / 0.93  0.39 / 0.71  0.39 / 0.80  0.56 / 1.08
40       0.44 / 0.37  0.68 / 0.74  0.45 / 0.42  0.43 / 0.50  0.61 / 0.82
======== ============ ============ ============ ============ ============

The same model gives 1.51% for VDD at (17.2, 46) and 1.52% for VSS at
(41.7, 21), above every point of the grid.

Timing and routing
------------------

The grid change takes no signal track, but the layout stages ran again on
three threads instead of eight, so placement and repair differ from run 25.
The flow's own report after extraction:

=============================== ============== ==============
Figure                          Run 25         Run 35
=============================== ============== ==============
clk_core setup, slow (ps)       +24.1          +13.1
clk_core hold, fast (ps)        +14.3          +14.3
Logic cells                     61,643         60,584
Hold cells                      7,393          6,469
Utilization                     56%            56%
Global route overflow           0              0
Signal wire (um)                479,258        476,106
M7 signal wire (um)             32,535         31,646
Router markers                  0              0
=============================== ============== ==============

The sign-off ``routing`` and ``grid`` checks pass on run 35 (0 rule
violations, opens or shorts, no net above M7, 7 of 7 grid items), so the
narrow straps meet the technology LEF's spacing. The sign-off ``slack`` check
passes all 36 items on run 35, against run 25's figures:

.. code-block:: text

   setup/func/SS         0.015867 ns (run 25: 0.034756), spill_step[0] to g_counter[3].count[30]
   output_setup/func/SS  0.075784 ns (run 25: 0.14797), to refill_ready
   hold/func/FF          0.013917 ns (run 25: 0.013737)
   setup/shift/SS        0.70855 ns (run 25: 0.72409)

The setup margin fell by 19 ps on a register-to-register path in the
control registers, away from the grid change, which points at the
three-thread rebuild rather than the grid. It was not separated by a
three-thread rebuild of the old grid.

Not checked
-----------

The sign-off IR ran at the offsets in the table, not at every point of the
5 x 5 grid, because each run took 16 to 23 minutes. The other points rest on
the sheet model, which misjudged the east case, so they are not proven. Run
28 has not been through a whole sign-off run (DRC, LVS, the views and the
project's other checks), and ``make check-sensor-drop`` was not run through
make: its second run uses the same keys and feed points as the scratch
configuration of the (14.5, 4) and (9, 29) row, which gave 0.118%. The
limits are missed at the east offsets, so the block does not yet hold at
every offset.
