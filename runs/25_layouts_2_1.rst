Runs 73 to 80: layouts of 2.1
==============================

Release 2.1 keeps 2.0's RTL, bench, limits, pins, outline and macro places
and changes the layout alone. Every run here went through ``make final`` at
8 threads, and its slack is the flow's own extraction after routing unless
the run says otherwise.

============ ============================================ ========= ======== ============ ========================
Run          Change                                       Setup SS  Hold FF  Lead at SS   Link writes (worst)
============ ============================================ ========= ======== ============ ========================
70 (2.0)     release 2.0, sign-off                        +22.9 ps  +14.6 ps about 104 ps +22.9 ps (sign-off)
73           spares, SLVT flops barred, a second aim      +8.5 ps   +14.9 ps 85.6 ps      +17.3 ps
             with delay buffers after the taps
74           tap and gate nets marked as clock nets       +23.3 ps  +13.4 ps 56.4 ps      +27.2 ps
75           aim 30 ps on the placement estimate          +15.9 ps  +14.6 ps 46.3 ps      +30.8 ps
78           the spare flop made a scan flop              +16.6 ps  +14.8 ps
79           M5 pairs where the IR drop peaked            +23.5 ps  +14.2 ps
============ ============================================ ========= ======== ============ ========================

Spare cells (run 73)
--------------------

``flow/spares.tcl`` placed 136 grid clusters and four throttle clusters,
1,132 cells, in the floorplan stage. The first attempt stopped in the tap
stage, because the macros cut the rows into 1,799 segments and the script
kept one segment a row, and the second because ``FIXED`` is ``FIRM`` in the
database. The first placement check then found 136 unclocked register pins:

.. code-block:: text

   check: timing setup: Warning: There are 136 unclocked register/latch pins.
   check: FAILED, 1 faults

The clock pin of a flop is a ``CLOCK`` pin, not a ``SIGNAL`` one, and the
script had connected signal pins only. The spare flops now hang on the
``clk_core`` tree (specification, Spares and the flow). ``make
check-spares`` on the final DEF passed: 1.47% of the standard-cell area,
every logic cell within 9.18 to 9.80 um of each kind, and 19 ``AOI22x1``, 30
inverters, 15 ``NOR2x1`` and 11 ``NAND2x1`` within 20 um of the
``TEMP_LIMIT`` register and the comparator. With the grid cluster nearest
the core's middle left out, the check fails with six misses, one a kind, the
worst cell 13.9 to 14.1 um from a spare.

Barring ``DFFH*`` and ``SDFH*`` of the SLVT library left no SLVT flop or
clock gate (run 70 had 320 SLVT scan flops and one SLVT reset synchronizer
flop). ``make check-vt`` gave 13.59% SLVT cells and now fails on run 70's
netlist with 321 SLVT flops.

Register-file clock lead (runs 73 to 75)
----------------------------------------

In 2.0 the tree step aimed the register files 40 ps ahead of the registers'
arrival measured before the taps, and run 70 measured about 104 ps on
extracted wires. Run 73 aims again once every tap stands and holds each early
register file back with ``BUFx4f`` buffers beside its gate. The estimate then
put the register files 38 ps ahead, but the extraction 85.6 ps.

Timing run 73's layout three ways showed where the difference lay:

==================================== ============= ==============
Wires                                Registers     Register files
==================================== ============= ==============
placement estimate (``4_cts``)       301.9 ps      257.7 ps
global routes (``5_1_grt``)          315.2 ps      218.5 ps
extraction (``6_final``)             295.3 ps      209.6 ps
placement estimate, taps as clocks   301.8 ps      225.0 ps
==================================== ============= ==============

The tap and gate nets that the step creates were signal nets, so the
estimate priced them with the signal layers' resistance and not as clock
wires on M5. Marked as clock nets (run 74), the register files read 33 ps
earlier on the estimate, and the lead fell to 56.4 ps on extracted wires. The
rest is the long tap wires from the root to the link register files, which
the router takes on the upper clock layers: those two arrive 20 to 38 ps
earlier than the estimate says. Run 75 aims 30 ps ahead on the estimate,
which gives 46.3 ps on extracted wires, from 31.3 to 96.6 ps, and 26.7 ps at
FF. The two link register files fed from the root are the early ones (198
and 219 ps against 295 ps for the registers).

The link writes gain the margin. In run 73 the worst register-file input was
``link_ram_1``'s write mask at +17.3 ps. In run 75 it is ``link_ram_3``'s at
+30.8 ps, and the worst read path through a register file's output has
+142 ps. Input hold at the register files fell as expected: the worst is
+20.2 ps in run 75 against +33.3 ps in run 73, and the tree's hold repair
added 2,003 cells (2,135 in run 73).

Run 76: sign-off checks on run 75
---------------------------------

Every sign-off check except coverage, mutants, faults and record ran on run
75's layout, with the spares in, and passed (27 passed; frozen, antenna and
levels not applicable), among them equivalence (``equiv`` and ``rtl``), LVS,
structure, crossings, power, IR, DRC and the gate-level bench. The spares
needed no entry in the configuration. ``make equivalence``, the project's
proof of the placed netlist against the RTL, also passed with the spares in.

Spare scan flop (run 78)
------------------------

A review of the plan (design review, S1 and S2) found that the expected fix
needs its select registered, and that a spare ``DFFHQNx1`` taken by a fix
would be a flop outside the chains. The spare flop became an ``SDFHx1``
with its data, scan enable and scan input tied low. The chain stitch leaves
spare flops out, and the scan check fails on a spare flop whose output is
used but that is on no chain. The spares took 1.59% of the standard-cell
area, every logic cell lay within 8.86 to 9.71 um of each kind, and on the
placed DEF 1,241 cells that global placement left over keep-outs were left
out of the distances.

IR drop (runs 79 and 80)
------------------------

Run 70's drop map peaked on VDD (1.954%) at the clock gate of record bank
1_1 at (54.9, 114.5) um, in the channel between record banks 1_1 and 2_0.
That channel's core M5 pair falls inside a halo, so its only pair stood at
its east side, and the drop rose 0.5% along the M1 and M2 rails over about
5 um. With the rails made ideal in a copy of the sign-off's own solver script
the drop fell by 0.52%, and with the M2 to M5 vias and M5 made ideal by
1.11%. VSS peaked at 1.871% in the west edge column, at ``clkbuf_leaf_9`` at
(8.8, 118.0) um, where three quarters of the column's 324 uW lies within
2.4 um of record bank 0_0's halo. M5 in both places was 13 to 49% used.

``flow/pdn.tcl`` now puts an M5 pair midway between each halo and its
nearest core pair where that stretch exceeds 4 um (x = 55.6 and 104.7 um),
and a third pair in the west column (x = 7.95 um). The result-bank channel
(3.8 um, its M5 66 to 89% used beside the halo) and the east column (53 to
89%) get none. M6 to M9 are unchanged, so the bump feed points hold. Run 80
applied the change to 2.0's layout (``make final`` at 4 threads reproduced
run 70's DEF) and ran the sign-off's power, IR, grid and routing checks:

========================== ================== =====================
Figure                     Run 70 (2.0)       Run 80
========================== ================== =====================
Static IR drop, VDD        1.954%             1.722%
Static IR drop, VSS        1.871%             1.660%
Sensor pins (rails' worst  0.085%             0.086%
offsets)
Router violations          0                  0
Setup SS (flow)            +15.5 ps           +9.4 ps
Hold FF (flow)             +14.8 ps           +14.9 ps
========================== ================== =====================

VDD now peaks at record bank 0_0's own supply pin, through its macro grid,
and next at the channel between record banks 0_0 and 0_1, which the 4 um
rule leaves out. Most of what remains in the north-west is sideways drop in
the M8 and M9 mesh from bumps 30 to 45 um away. These figures rest on the
register files' typical-only power and are estimates. Only the offsets of
the committed bump files were analysed, not the whole pitch again. Run 79
is 2.1's layout with the change, and its drop is given with its sign-off.

Release 2.0 rebuilt (run 77)
----------------------------

``make release-2.0`` made a worktree of ``296a0f2`` under
``build/releases``, ran its ``make final``, the slack group of its
configuration and ``make views`` at 8 threads. Its final DEF equals run 70's
byte for byte (SHA-256 ``45a620fd...``), and so do its netlist, LEF and
Liberty views. The GDS differs in its bytes, because the merge writes its
date into the file, and KLayout's ``strmcmp`` found no difference between
the two layouts. The slack group gave run 70's figures (setup +22.9 ps,
hold +14.6 ps). The first try stopped after the slack group, because the
target had named the sign-off folder of head's layout and not 2.0's.
