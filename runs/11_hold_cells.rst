Runs 28 to 32: hold cells on scan inputs and the delay cells
=============================================================

Run 28 rebuilt commit df9c55a from synthesis to GDS on six threads in eight
minutes. It gave run 25's figures: 61,643 logic cells, of which 7,393 were
hold cells, 12% of the block. Hold repair added them in three places, and
most sat on the SI pins of scan flops, the D pins of flops and the register
files' inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 3132 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5758 hold buffers.
   cts: hold repair added 5758 cells

Two causes added up. The placement stitch walks bands of ten rows, so only
52% of the links in a chain joined two flops on the same leaf clock net, and
an SI pin whose flop hangs on a later leaf than its predecessor misses hold
by the skew between the two leaves. Every such miss was mended with BUFx2 and
BUFx4, because the barred pattern ``*xp*`` also bars the kit's hold-delay
cells HB1xp67 to HB4xp67.

The chains are now reordered in the clock tree step, after the tree and
before any timing repair (``flow/scan_restitch.tcl``). Each chain keeps its
first and last flop, which are the port registers of its scan ports, and so
keeps its clock domain, its length, its parity and its rule on synchronizer
stages. The flops between them are grouped by leaf clock net, the groups are
taken in bands of 10.8 um along y and back and forth in x, and each group is
walked from the flop nearest to the last one placed. Links on one leaf net
rose from 5,312 to 9,172 of 10,219 (52% to 90%). The SI wires grew from
17.8 to 22.7 mm of span, about 1% of the 479 mm that run 25 routed. The
chain files in the build folder are written again in the new order, which
matched the final netlist flop by flop.

The barred list now names the fractional-drive families one by one
(``A*xp*``, ``HAxp*``, ``INV*xp*``, ``MAJ*xp*``, ``N*xp*``, ``O*xp*``,
``X*xp*``), which frees exactly the twelve cells HB1xp67 to HB4xp67 in the
L, R and SL flavours. Synthesis still bars them, and its netlist was
identical to run 28's. Note that the repair steps take the delay cells as
ordinary buffers too: in run 32, 888 input port buffers, 165 output port
buffers, 239 rebuffer cells and 23 ``scan_en`` buffers are HB cells.

Run 28's layout also held 38 HB cells (25 HB1xp67 and 13 HB2xp67), from the
hold repair after detailed routing. The detailed route step does not read
the barred list, so that repair could pick any cell. ``flow/route_eco.tcl``
now sets the list itself before it repairs.

=========================== ========== ========== ========== ========== ==========
Figure                      Run 28     Run 29     Run 30     Run 31     Run 32
=========================== ========== ========== ========== ========== ==========
Chains reordered            no         yes        no         yes        yes
Delay cells free            no         no         yes        yes        yes
Placement                   own        run 28     run 28     run 28     own
Hold cells after the tree   5,804      4,714      3,217      2,081      1,857
Hold cells, final           7,393      5,891      \          3,558      3,600
Logic cells, final          61,643     59,995     \          57,697     57,776
Cell area, final (um2)      8,885.7    8,767.7    \          8,498.7    8,478.6
Utilization (own check)     56.43%     55.96%     \          54.90%     54.82%
Setup, clk_core SS (ps)     +24.1      +23.0      \          +19.7      +21.6
Hold, FF (ps)               +13.9      +14.7      \          +12.1      +14.6
SLVT share                  6.32%      \          \          5.31%      5.83%
Router markers              0          0          \          0          0
=========================== ========== ========== ========== ========== ==========

Setup and hold in this table are the flow's own report on extracted wires.
Cell area counts logic cells without taps. Run 30 ran only to the clock
tree.

Hold cells by the endpoint that they protect, and by the step that added
them:

============================== ========== ==========
Hold cells                     Run 28     Run 32
============================== ========== ==========
SI of a scan flop              2,010      427
D of a flop                    3,169      2,568
Register-file inputs           1,425      542
Logic ahead of a flop input    788        62
Scan enable of a flop          1          1
Output ports                   0          0
After the tree                 5,804      1,857
Added at global route          1,568      1,687
Added after detailed route     21         56
============================== ========== ==========

Sign-off's timing checks ran on runs 28 and 32
(``--only slack,electrical,clocks``), and its power check on both:

.. code-block:: text

   run 32   PASS  electrical   13 of 13 items passed
            PASS  slack        36 of 36 items passed
            PASS  clocks       22 of 22 items passed
            PASS  power        5 of 5 items passed
            figures: power_mw=83.075
   setup/func/SS   0.0297 ns, u_drain_scheduler.g_available[11].nonzero_q
                   to u_drain_scheduler.g_available[2].count[7]
   hold/func/FF    0.0142 ns, u_control_registers.buckets_in_use_q[5]
                   to u_sensor_interface.sensor_voltage[6]

=============================== ========== ==========
Sign-off figure                 Run 28     Run 32
=============================== ========== ==========
Setup, func SS (ps)             +34.8      +29.7
Setup, shift SS (ps)            +724.1     +706.1
Hold, FF (ps)                   +13.7      +14.2
Electrical                      pass       pass
Clocks                          pass       pass
Port-register skew, SS (ps)     13.2       14.1
Clock-pin slew, TT (ps)         23.9       22.7
Clock latency, SS (ps)          261.9      270.0
Power, workload at TT (mW)      85.08      83.08
Leakage at TT (mW)              3.148      3.141
Combinational power (mW)        7.91       6.28
=============================== ========== ==========

Setup lost 5.1 ps at SS and still passes. The slack paths and the port
outputs were met in both modes at every corner, the delay cells broke no
slew, capacitance or fanout limit, and the port-register skew rose by
0.9 ps.

The utilization falls below 56%. The outline was frozen at 56% of run 22's
cell area, and the layout now needs 3,793 fewer hold cells on it, so it fills
54.82% of the same core. Run 29 shows that the reordering alone takes it to
55.96%. No cell was added to reach the old figure, and the die is unchanged.
The floorplan check and the sign-off goals now hold the frozen outline (die
width, height and area) and report the utilization of later layouts rather
than bound it, as the specification's Floorplan section states.

Run 32 is ``make final`` from an empty build folder. A second such build
gave the same DEF and netlist, byte for byte. On it the project's checks
gave:

============================== ===================================================
Check                          Result
============================== ===================================================
Scan shift, final netlist      pass, 8 chains (1,644 to 1,645 flops on clk_core,
                               304 on clk_axi, 55 on clk_sensor), 29,357 bits
SLVT share                     pass, 5.83% of 57,776 cells
Floorplan and scan             failed on utilization alone, 54.82% against 56%,
                               before utilization was reported instead
============================== ===================================================

Not checked here: the whole sign-off command on run 32 (IR drop, DRC, LVS,
equivalence and the gate-level simulation among it).
