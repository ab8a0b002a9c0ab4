Runs 3 to 6: register-file clocks on the register tree
======================================================

The register files are clocked through their own clock gates, and the tree
builder would put them on a macro tree of their own. These runs hang them on
the register tree instead, aimed a little early, and balance ``clk_axi`` to
``clk_core`` at both corners. All at the slow corner unless stated, eight
threads, on the RTL of the first synthesis.

Run 3 detached the register-file clock pins before the tree and moved each
gate's input up the tree after it. An ICGx1 drives the two clock pins of a
register file (51.7 fF) with a 790 ps slew and 546 ps of delay, so even on the
root net the register files arrived at 420 to 590 ps against a register mean
of 224 ps. Hold repair then added 14,682 cells. A BUFx12f went behind each
gate.

Run 4 reached the aim by moving the gates four to six levels up, but the long
wires to those upper nets pulled the register mean from 224 to 332 ps. Run 5
put a tap buffer at the driver of each upper net, so a moved gate adds one pin
there, and raised the lead to 40 ps for the 50 ps of hold that register-file
inputs need. Run 6 tried one branch for all twenty gates beside the root
buffer: a 200 um net with twenty pins across the north band arrived last
(448 to 495 ps), and run 5's taps were kept.

==== ======================= ============ ============ ========= =============
Run  Register-file clocks    Register     Hold cells   WNS (ps)  TNS (ps)
                             mean (ps)
==== ======================= ============ ============ ========= =============
3    ICGx1 alone             224 to 405   14,682       -382      -386,688
4    BUFx12f behind gates    332          6,843        -135      -30,711
5    taps at upper drivers   272          6,226        -85       -38,534
6    one branch at the root  244          8,956        -95       -58,714
==== ======================= ============ ============ ========= =============

In run 5 the tree alone had a ``clk_core`` latency of 240 to 264 ps (24 ps of
skew, 1,073 buffers, six or seven levels). ``clk_axi`` was balanced to it by
nine BUFx4f at its root, within 5.1 ps at the slow corner and 7.4 ps at the
fast one. Hold was met at both corners (+1.0 ps fast). Most hold cells sit on
scan inputs (about 2,000 ends) and data inputs (about 800), where neighbours
of a chain hang on different branches.

Run 9 later replaced the gate and buffer pair with one ICGx8DC, which needs
less lead from the tree: register files at 170 to 238 ps against an aim of
200 ps, a register mean of 268 ps, ``clk_axi`` within 2.8 ps (slow) and
1.7 ps (fast), and 5,784 hold cells.
