Runs 23 and 24: frozen outline, hold repair on extracted wires, IR drop
=======================================================================

Run 23 moved the floorplan to the outline derived from run 22's routed area
(the specification's Floorplan section gives the derivation): core 201.582 x
125.820 um, die 209.682 x 133.920 um. The floorplan scripts place every macro
from the core edges, so nothing else changed. The layout routed with no
overflow and no router marker, and met setup by 24.1 ps, but one hold path
missed after extraction:

.. code-block:: text

   clk_axi     fast  hold       -3.29        -3.3       1
   Startpoint: scan_in[6] (input port clocked by clk_axi)
   Endpoint: u_control_registers.wdata_q[12]$_DFF_P_   (SI, head of chain 6)
   clock network delay (propagated)   136.11 launch, 155.44 capture
   -3.29   slack (VIOLATED)

Hold had been repaired with a 15 ps margin after the clock tree and again
after global routing, so the estimates before routing were off by about 18 ps
on this short path. Run 24 added a hook after detailed routing that extracts
the routed wires, times both corners against the layout constraints, repairs
hold to a 5 ps margin, legalizes only the new cells and routes their nets
again. It found one endpoint, added 21 cells and resized 17, and the router
cleared the 3 markers of its first pass:

.. code-block:: text

   worst slack min -2.80   (before the repair, extracted, 5 ps margin)
   route eco: hold repair added 21 cells
   route eco: 42 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   worst slack min 13.87

The whole sign-off run on run 24 (``-D build=build/run23``, 72 minutes with
six jobs) passed 27 checks and failed two:

.. code-block:: text

   FAIL  ir      drop/VDD: 2.6796 % (at most 2), 18.8 mV at hold8873 (200.475, 115.02)
                 drop/VSS: 4.0474 % (at most 2), 28.3 mV at hold8728 (200.529, 113.67)
   FAIL  record  core_area_um2: 25363, recorded as 22767 (within 455)

The record check compared with run 22's figures, which the outline change
moved on purpose. The IR run still fed the bump points of the old outline,
which no longer sat under the new die's bumps. With points written again for
the new outline (``make power-sources``) a power and IR run gave VDD 2.15%
and VSS 1.53%. The worst VDD cells lay 25 to 35 um from the nearest VDD bump
and under 5 mV of drop was seen next to each bump, so the drop is lateral,
through the M8 and M9 mesh. That mesh is at its limit: M8 and M9 allow
straps of at most 2.0 um, and at the 1.0 um spacing that wide straps need,
each net covers at most 33% of the layer against 31% now.

The power was also too high. The register files' Liberty views carry power
(3.9 mW for a record bank at the workload), and ``power.macro_mw`` adds the
specification's estimate on top, so the analysis drew 138 mW, with each
record bank at about 7 mW. Without the addition it draws 85.6 mW, with every
register file at or above the estimate but one result bank at 2.97 mW:

============================== ========== ========== ============
IR analysis on run 24          VDD        VSS        Sensor pins
============================== ========== ========== ============
old bump points, double power  2.68%      4.05%      \
new bump points, double power  2.15%      1.53%      \
new bump points, Liberty power 1.57%      1.28%      0.118%
============================== ========== ========== ============

=========================== ============== ============== ==============
Figure                      Run 22         Run 23         Run 24
=========================== ============== ============== ==============
Core (um)                   189.9 x 119.9  201.6 x 125.8  201.6 x 125.8
Utilization (own check)     62.5%          56.4%          56.4%
Setup, clk_core SS (ps)     +30.4          +24.1 (flow)   +34.8
Hold, FF (ps)               +9.9           -3.3 (flow)    +13.7
Hold cells                  6,266          7,372          7,393
Router markers              0              0              0
=========================== ============== ============== ==============

Setup and hold for runs 22 and 24 are sign-off's, run 23's the flow's own
report after extraction. Not checked here: the IR analysis with a bump array
at another offset, which would change which rail has three rows of bumps.
