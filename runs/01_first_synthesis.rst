Run 1: first synthesis and placement
====================================

The first synthesis of the complete RTL, at ``NUM_BUCKETS`` = 32, on the
planned 190 x 120 um core, with scan swapped after the floorplan and eight
chains stitched after global placement. Eight threads.

============================ ============
Figure                       Value
============================ ============
cells (synthesis)            66,511
flops                        11,408
clock gates                  400
standard-cell area           14,033 um2
SLVT share after placement   14.9%
utilization after placement  70%
============================ ============

========================= =========== ============ ====================
Stage                     clk_core    clk_core TNS clk_axi, clk_sensor
                          WNS (ps)    (ps)         WNS (ps)
========================= =========== ============ ====================
synthesis estimate        -859        -3,089,202   0
floorplan                 -345        -302,637     0
global placement          -528        -454,539     0
========================= =========== ============ ====================

The worst path at synthesis ran from the free-page bitmap of a lane to its
next-free-page register, through a chain of about twenty AND gates: the
first-free search over 128 pages was written as a ripple priority encoder.
The next group ran into the round-robin rotate mask of the drain scheduler.
Both need restructuring in the RTL rather than in the flow.

The block came out 39% above the 48,000-cell estimate, so the utilization on
the planned core was 70% against 56%. The cell count is inside the size
check's ceiling of 96,000. The decision on ``NUM_BUCKETS`` and the outline
waits for the restructured RTL.

Both the synthesized and the placed netlist were proved equal to the RTL,
the placed one with ``scan_en`` held at 0 and the scan outputs removed.
