Runs 13 to 15: bucket count and synthesis effort
================================================

The restructured RTL (free-page search and pick logic split over more
stages, same eight-cycle latency) was synthesized at 24 buckets, the lowest
count the specification allows, because 32 buckets had come out at 61,000 to
66,500 cells against the 48,000-cell estimate. Synthesis estimates for other
counts (the same RTL, an open synthesis at the RVT slow corner, units only):
57,100 cells at 24, 66,500 at 32 and 88,600 at 48, so 24 is the count nearest
the estimate, and all three lie under the size check's ceiling of 96,000.

==== ============================== ======== ======== ============ ==========
Run  Setting                        Cells    Flops    WNS at GP    TNS at GP
                                                      (ps)         (ps)
==== ============================== ======== ======== ============ ==========
13   24 buckets, default effort     48,878   10,236   -54.4        -349
14   24 buckets, high effort        47,248   10,236   -18.0        -31
15   run 14 with the lane masks     47,301   10,236   0            0
     reset (commit bfffeee)
16   guarded bucket-index reads     47,209   10,236   -15.3        -52.5
     (CI run of commit c703670)
==== ============================== ======== ======== ============ ==========

Run 13 missed the core clock by 54 ps at global placement on 17 ends, all
the per-list available counts of the drain scheduler:

.. code-block:: text

   u_drain_scheduler.g_available[0].count[23]/D    928.51  982.93  -54.42 (VIOLATED)
   u_drain_scheduler.g_available[17].count[31]/D   927.65  966.68  -39.03 (VIOLATED)
   u_drain_scheduler.g_available[4].count[15]/D    927.82  966.08  -38.26 (VIOLATED)

The path runs from a list's nonzero flag through the pick's AND chain into
the claim update, about 13 levels. Synthesis at high effort, which builds at
both efforts and keeps the better netlist, took the miss to 18 ps on two
ends, inside the 50 ps (5% of the period) allowed at placement, and saved
1,600 cells. Run 15, the same settings on the RTL whose sample and spill
lane masks reset, met the core clock at global placement with no failing
end; synthesis draws its netlist anew on any change of the text, so the few
picoseconds between runs 14 and 15 are not a property of that change. The AXI
and sensor clocks meet in all three runs. The SLVT share is 2.7% of the
synthesized cells and 6.4% of the placed ones in run 15, and utilization at
global placement is 59.1% of the provisional 190 x 120 um core.

Run 16 is the CI flow on the RTL whose bucket-index reads are guarded, so
that the equivalence proof closes. It misses the core clock by 15 ps on five
ends at global placement, inside the 50 ps allowed, and both the synthesized
and the placed netlist are proved equal to the RTL in under 30 seconds of
checker time each.

Run 13 also failed first in the flow's netlist read, because the reset
bypass repair had dropped the space that ends an escaped net name; the
repair now writes pin connections as synthesis wrote them.

Run 15's placement, legalized, also sized the grid on the real design. Each
rail was fed only at its bumps (``scripts/bump_sources.tcl``: one bump per
rail every 50 um, 27 feed points across each 16 um pad on the M9 straps), the
register files were loaded at 3 mW and 1 mW, the sensor at 0.5 mW, and the
standard cells shared an estimated 12 mW (``flow/ir_place.tcl`` with
``IR_CELL_MW=12``):

.. code-block:: text

   VDD  Worstcase IR drop: 6.91e-03 V   Percentage drop: 0.99 %
   VSS  Worstcase IR drop: 9.93e-03 V   Percentage drop: 1.42 %
   u_sensor_interface.u_sensor_macro VDD: drop 0.701 mV (0.100%)
   u_sensor_interface.u_sensor_macro VSS: drop 0.149 mV (0.021%)

Both rails are inside the 2% limit and the sensor's pins inside 1%. The
figures are estimates: the register-file power is the analysis figure of the
specification, and the cell power is not yet the workload's. The analysis
warned that up to 9% of some register-file pins' metal has no via of its own
to the grid.
