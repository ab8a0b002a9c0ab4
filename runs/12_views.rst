Run 33: the hand-off views read back
====================================

Run 33 rebuilt the hand-off views from the routed database of run 25 (commit
738a685) and read them as chip integration does. ``make views`` wrote them,
and ``make check-views`` checked the abstract against the floorplan and timed
the Liberty views in a top that holds the block alone, one corner and side a
session in OpenROAD, against the flat layout with the views' own SPEF. The
sign-off's own flat figures come from
``signoff run signoff/sample_queue.toml -D build=build/flow --only slack,clocks``
on the same database. Its ``slack`` group passed 36 of 36 items with setup
+34.8 ps at SS and hold +13.7 ps at FF, as in run 25, and its ``clocks``
group 22 of 22, with a mean register arrival of 261.9 ps (``clk_core``),
249.3 ps (``clk_axi``) and 78.4 ps (``clk_sensor``) at SS and port-register
skew of 13.2 ps. The views give the same means within 0.9 ps.

Abstract
--------

The abstract obstructed every occupied layer over the whole die, M9 too, so
all 78 supply straps on M9 lay under an obstruction of their own layer and
the engine's grid could not meet them. The view script now writes the M9
obstruction around the straps (235 rectangles), and the new check
``scripts/check_lef.py`` holds the abstract to the pin plan, the routed
design's pins, the obstructions and the supply straps.

.. code-block:: text

   before: MISS  78 of 78 power pin shapes on M9 lie under an obstruction, so the engine's grid can't meet them
           lef: FAIL: 1 violations in build/flow/views/sample_queue.lef
   after:  ok    pin VDD: 39 vertical M9 straps of 1.6 um over the core, at most 3.60 um apart
           ok    M9 power pins are free of obstructions
           ok    M9 is obstructed over the block between the power pins
           lef: PASS: build/flow/views/sample_queue.lef follows the floorplan

On the bad abstract of ``tests/cases/lef_abstract`` (a supply pin missing,
one on M8, an ingest pin on the north edge and on M5, a sample-out pin on M5,
an AXI pin inside the sensor's keep-out, lanes missing, no M6 obstruction)
the check reports 15 violations and fails.

Timing views
------------

The first top used ideal clocks. OpenSTA then puts the ideal latency in place
of the model's own clock tree, and the ports missed the flat timing by up to
256 ps (sample-out setup 403.3 ps against 147.1 ps). The top now propagates
its clocks.

With the block's model kept out of the 5% derate, every output's setup slack
at the slow corner came out 15 to 32 ps above that of the derated model
(sample out 167.0 against 135.5 ps, tile out 185.1 against 157.0 ps), and the
inputs did not move. The model's delay arcs carry no on-chip variation, so
the top derates the block like any other cell, and the integration notes say
so.

The budgets count from the mean clock arrival at the block's registers. The
view session measured it without the port drivers and read 251.6 ps for
``clk_core`` at the slow corner, against 261.9 ps in the sign-off, which
left the core interfaces 11 to 16 ps off. ``flow/views.tcl`` now measures the
arrival with the constraints' drivers and writes it with the reference
register's early and late arrival to ``sample_queue_CORNER_clocks.txt``
(261.8 ps). The flat and the top sessions move every budget by the same
arrival, so the two differ only in the block's timing.

The top's derate does not reach the model's clock tree arcs, so the first
comparison of insertion delays was 5% apart (``clk_core`` latest 286.9 ps
at the top, 300.8 ps flat). Both sides now give the insertion without the
derate.

Largest gap between the top and the flat layout at the slow corner, as the
reading of the views changed. The first three rows count the flat budgets
from the flat session's own reference registers, the last from the views'
arrival on both sides.

========================================================== ===============
Reading of the views                                       Largest gap
========================================================== ===============
ideal clocks at the top                                    256 ps
propagated clocks, model not derated, arrival without      38.7 ps
drivers
propagated clocks, model derated, arrival without drivers  15.6 ps
as above, arrival with drivers and the same on both sides  5.9 ps (1.3 ps
                                                           but for the
                                                           gating check)
========================================================== ===============

Comparison
----------

Worst port slack in ps. Flat is the routed layout with the views' SPEF,
top the Liberty views, and the gaps are top minus flat and top minus
sign-off.

Worst port slack at the slow corner (ps)

========= === ============== ========== ========= ======== ============ ============= ========= ======== ======== ============
Interface Dir Setup sign-off Setup flat Setup top Gap flat Gap sign-off Hold sign-off Hold flat Hold top Gap flat Gap sign-off
========= === ============== ========== ========= ======== ============ ============= ========= ======== ======== ============
in        in  61.7           58.5       52.6      -5.9     -9.1         66.6          68.7      68.7     -0.1     +2.1
in        out 216.8          217.2      217.4     +0.2     +0.7         203.7         208.0     207.7    -0.3     +4.0
smp       in  68.8           60.3       59.9      -0.3     -8.8         51.3          51.0      50.9     -0.2     -0.5
smp       out 148.0          142.0      141.3     -0.8     -6.7         131.1         134.5     134.5    -0.1     +3.4
tex       in  245.6          242.8      242.6     -0.2     -3.0         76.8          74.6      75.5     +1.0     -1.2
tex       out 254.8          254.1      254.0     -0.1     -0.9         215.9         219.9     219.7    -0.2     +3.8
tile      in  34.8           27.4       27.1      -0.4     -7.7         78.8          77.7      77.5     -0.1     -1.2
tile      out 169.3          163.6      162.8     -0.9     -6.5         137.9         140.9     140.8    -0.1     +3.0
spill     in  54.1           49.2       49.0      -0.2     -5.1         54.5          53.5      53.3     -0.2     -1.2
spill     out 159.7          157.2      157.2     +0.1     -2.4         122.4         123.6     123.5    -0.1     +1.2
refill    in  47.6           45.7       45.5      -0.2     -2.1         60.3          60.2      61.0     +0.8     +0.8
refill    out 161.1          157.9      158.0     +0.1     -3.1         149.5         153.6     153.5    -0.1     +4.0
axi       in  675.0          673.7      673.7     -0.0     -1.4         49.1          50.5      50.1     -0.4     +1.0
axi       out 636.9          630.8      630.7     -0.1     -6.2         136.4         137.4     137.3    -0.1     +0.9
sensor    in  9172.1         9174.1     9174.5    +0.4     +2.5         38.8          37.5      36.8     -0.7     -2.0
sensor    out 9057.1         9055.7     9054.8    -0.9     -2.3         206.8         209.1     209.3    +0.2     +2.5
reset     in  346.8          343.9      344.0     +0.1     -2.8         63.8          65.5      65.5     +0.1     +1.7
scan      in  312.3          309.7      309.8     +0.1     -2.5         62.9          62.8      62.5     -0.3     -0.4
scan      out 266.6          262.6      262.5     -0.2     -4.2         173.8         174.4     174.0    -0.4     +0.2
========= === ============== ========== ========= ======== ============ ============= ========= ======== ======== ============

Clock insertion at the slow corner (ps)

========== ============= ============ ==== =========== ========== ==== ============== ============= ============= ==========
Clock      Earliest flat Earliest top Gap  Latest flat Latest top Gap  First register Last register Mean sign-off Mean views
========== ============= ============ ==== =========== ========== ==== ============== ============= ============= ==========
clk_core   137.7         137.9        +0.2 286.5       286.7      +0.2 250.3          275.8         261.9         261.8
clk_axi    241.3         241.4        +0.1 259.7       259.9      +0.2 246.7          251.6         249.3         250.2
clk_sensor 74.5          75.0         +0.6 81.3        82.0       +0.7 77.6           79.0          78.4          78.2
========== ============= ============ ==== =========== ========== ==== ============== ============= ============= ==========

Worst port slack at the fast corner (ps)

========= === ============== ========== ========= ======== ============ ============= ========= ======== ======== ============
Interface Dir Setup sign-off Setup flat Setup top Gap flat Gap sign-off Hold sign-off Hold flat Hold top Gap flat Gap sign-off
========= === ============== ========== ========= ======== ============ ============= ========= ======== ======== ============
in        in  297.3          296.7      293.1     -3.6     -4.2         22.1          23.3      23.6     +0.3     +1.5
in        out 379.8          377.9      378.0     +0.1     -1.8         96.5          97.4      97.5     +0.0     +0.9
smp       in  280.3          278.5      278.1     -0.4     -2.2         23.3          23.6      23.8     +0.2     +0.5
smp       out 333.3          330.0      329.9     -0.1     -3.4         54.8          55.7      55.7     +0.0     +1.0
tex       in  393.6          393.0      392.8     -0.2     -0.8         25.1          24.8      25.8     +1.0     +0.6
tex       out 356.9          355.5      355.5     +0.0     -1.4         121.8         122.8     122.5    -0.4     +0.7
tile      in  233.2          231.5      231.2     -0.3     -2.0         37.4          37.4      36.0     -1.3     -1.4
tile      out 290.3          287.4      287.7     +0.3     -2.6         65.1          65.5      65.7     +0.1     +0.6
spill     in  217.6          216.6      216.4     -0.1     -1.2         27.7          27.8      27.7     -0.1     +0.0
spill     out 264.4          262.2      262.4     +0.2     -2.0         61.2          60.8      60.8     +0.0     -0.4
refill    in  217.5          217.8      217.6     -0.2     +0.1         23.9          24.2      25.3     +1.1     +1.4
refill    out 265.2          262.6      262.8     +0.2     -2.4         77.9          79.0      79.1     +0.1     +1.2
axi       in  813.4          812.2      812.1     -0.0     -1.2         14.9          15.2      15.2     +0.1     +0.3
axi       out 789.7          787.4      787.4     -0.0     -2.3         62.1          63.1      63.0     -0.1     +0.9
sensor    in  9237.6         9237.1     9237.6    +0.5     +0.0         16.2          14.9      14.1     -0.8     -2.1
sensor    out 9175.6         9177.1     9176.3    -0.8     +0.7         101.7         100.6     101.1    +0.5     -0.6
reset     in  460.8          460.5      460.5     +0.0     -0.3         17.7          18.0      18.1     +0.1     +0.4
scan      in  447.7          447.5      447.6     +0.1     -0.2         23.1          23.5      23.5     +0.0     +0.4
scan      out 410.0          408.4      408.3     -0.1     -1.6         94.4          92.7      92.7     -0.1     -1.7
========= === ============== ========== ========= ======== ============ ============= ========= ======== ======== ============

Clock insertion at the fast corner (ps)

========== ============= ============ ==== =========== ========== ==== ============== ============= ============= ==========
Clock      Earliest flat Earliest top Gap  Latest flat Latest top Gap  First register Last register Mean sign-off Mean views
========== ============= ============ ==== =========== ========== ==== ============== ============= ============= ==========
clk_core   82.5          82.5         +0.1 173.2       173.3      +0.1 144.7          169.4         155.3         154.9
clk_axi    141.3         141.4        +0.1 151.7       151.7      +0.1 143.9          148.7         145.9         146.2
clk_sensor 42.2          42.8         +0.6 46.1        46.9       +0.8 43.2           45.2          44.5          44.3
========== ============= ============ ==== =========== ========== ==== ============== ============= ============= ==========

Every gap to the flat layout is within 1.3 ps but one. The worst ingest
input at the slow corner ends on the enable of the ingest skid register's
clock gate (``u_ingest.u_gate_skid.u_icg/ENA``, 58.5 ps flat), a clock-gating
check that the view times 5.9 ps more pessimistically. The check accepts
that gap only on the pessimistic side and up to 8 ps.

The views read up to 9.1 ps lower than the sign-off at the slow corner
(ingest and sample-out inputs) and at most 4.0 ps higher (hold at the refill
and ingest outputs). The sign-off extracts the wires itself and picks its
own reference register nearest the mean (``u_drain_scheduler.
g_available[5].count[16]`` at SS, where the views take
``u_queue_manager.g_lane[0].g_list[0].next_page_q[4]``). The two causes were
not separated. The check accepts a gap to the sign-off over 5 ps only on the
pessimistic side and up to 10 ps.

Not checked
-----------

The GDS, netlist and SPEF were copied and read, not compared again with
the sign-off's. The views of the mode ``shift`` have no timing model, so
scan shift was not timed at the top. The sensor's views were not changed
and were read only through the sign-off's timing. Paths through the
register files, and the earliest ``clk_core`` insertion, rest on their
typical-only views and are estimates.
