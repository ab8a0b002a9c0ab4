Run 22: first routed layout and first whole sign-off run
========================================================

Run 22 took commit 21f83a3 from synthesis to GDS and views on the
provisional 198 x 128 um die in about eight minutes on eight threads, and
then ran the whole sign-off command on it, both modes and all three corners
(``signoff run ... --record``, 57 minutes with eight jobs). It is the first
layout of the committed floorplan that routed: the pin-edge offsets of run 20
held, and detailed routing ended with no violation.

The flow's own report after extraction:

.. code-block:: text

   global route: 0 gcell edges over their adjusted capacity
   detailed route: 0 violations
   clk_core    slow  setup      21.80
   clk_core    fast  hold       10.34
   logic cells 60551, of them 10627 buffers and 6266 hold cells

Sign-off passed 26 checks and failed two:

.. code-block:: text

   FAIL  structure  unread_input: 4 unread inputs not listed under [[allow]]
                    what = "unread_input": axi_araddr[0], axi_araddr[1],
                    axi_awaddr[0], axi_awaddr[1]
   FAIL  ir         drop/VSS: 3.1363 % (at most 2), 22 mV at _49082_ (188.757, 106.11)
   SIGNOFF FAIL sample_queue (not signed off): 26 passed; failed: structure, ir

=================================== ===================================================
Figure                              Run 22
=================================== ===================================================
Setup, func SS                      +30.4 ps (AXI-domain counter step into a core counter)
Port outputs, func SS               +105.2 ps (``refill_ready``, from the core reset synchronizer)
Hold, func FF                       +9.9 ps (``refill_record[178]`` into its port register)
Shift mode, SS                      +740 ps setup, hold as func
Port-register skew, clk_core SS     15.5 ps (at most 50)
Clock-pin slew, TT                  24.0 ps (at most 60)
Coverage                            99.5% lines, 98.6% branches
Mutants                             26 of 30, 19 of 20 (control)
Gate-level simulation               24 of 24, synthesized and final netlists
Equivalence, RTL                    805 outputs, 10,249 of 10,256 registers proved, the rest on random runs
DRC, LVS, routing                   pass (no router marker, no open or short)
Power (workload, TT)                137.5 mW
IR drop                             VDD 1.76%, VSS 3.14% (at most 2%)
Utilization                         62.5% of the 22,767 um2 core
=================================== ===================================================

Diagnosis and follow-up:

- The port outputs that missed by up to 270 ps in run 20 pass by 105 ps or
  more. The misses of runs 18 and 20 started at the raw reset port and came
  from a synthesized bypass mux that still carried the consensus term of the
  reset synchronizer (run 14). The netlist fix removed them, and no RTL change
  was needed.
- Address bits 1:0 of both AXI channels are ignored by design, since every
  register is a word. They are now listed under ``[[allow]]``.
- The VSS drop of 3.14% sits in the north-east corner, 40 um from the nearest
  VSS bump on this outline, where the result banks draw most. This run fed the
  register files their Liberty power plus the specification's estimate, so
  each 128x64 bank drew about 7 mW in the analysis. Run 24 takes this up.
- The four mutants that survived (a free-list reset bit, two drain-count
  terms and the closing-bucket match guard) and one control survivor are
  taken up by sharper tests.

The figures above were recorded in ``runs/signoff.csv`` by this run and are
replaced by the recording run on the frozen outline.
