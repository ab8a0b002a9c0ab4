Runs 17 to 20: pin access at the register-file edges
====================================================

Detailed route had left about 3,000 markers, 97% of them on M4 at a few
register-file pin edges, and wider channels had not helped (run 12). Run 17
added a 3.24 um cell keep-out along every register file with the macros where
they were: 3,140 markers were left, at the same edges and in nearly the same
counts, so the cells in front of the pins were not the cause.

Run 19 moved every register file 24 nm east. The count fell to 720 and the
failing edges moved: edges that had failed now routed clean, and edges that
had been clean now failed. Across runs 10, 12, 17 and 19 the markers at a pin
edge follow the edge's x position modulo 0.144 um, the common period of the
M3 (0.036 um) and M5 (0.048 um) tracks:

========================= ======================= ==========================
Pin edge                  x mod 0.144 um          Markers at that edge
========================= ======================= ==========================
west (R0)                 0.090, 0.114, 0.126     0 to 4 (eight samples)
west (R0)                 0.036                   173 to 185
west (R0)                 0.054                   378 to 740
east (MY)                 0.140, 0.008            0
east (MY)                 0.116                   346 to 879
========================= ======================= ==========================

At the bad offsets the router drops V4 vias on an M5 track inside the 76 nm
of open M4 between a pin and the macro's M4 obstruction, and their metal
breaks spacing to the obstruction and to the next pin's via. Run 20 snapped
every pin edge to a good offset (west edges to 0.090, east edges to 0.140
modulo 0.144, a move of at most 0.143 um) and changed nothing else. The
router then converged:

.. code-block:: text

   Detailed route: 6,424 -> 1,273 -> 404 -> ... -> 0 violations. Antennas 0.

Run 20 was the whole chain on the RTL of 05:00 (32 buckets) from the
floorplan to GDS and views in about 8 minutes of layout time on eight
threads. Its timing after extraction, at the slow corner:

============ ======================== ============== =============== ======== =====
Stage        clk_core setup WNS / TNS Fast setup     Hold slow/fast  Cells    Util
             (ps, failing ends)       WNS (ps)       (ps)
============ ======================== ============== =============== ======== =====
clock tree   -300 / -4,429 (220)      -181           +9.6 / +3.0     76,054   70%
global route -284 / -4,657 (164)      -165           +28.8 / +10.7   \        \
final, RC    -270 / -2,706 (61)       -156           +17.2 / +8.4    77,055   71%
============ ======================== ============== =============== ======== =====

The worst ends are the reset-gated port outputs (``spill_valid`` -270 ps,
``refill_ready`` -269 ps, ``tile_valid`` -231 ps, ``smp_valid`` -209 ps):
the synchronized core reset travels from its synchronizer to every port's
AND gate inside the output budget. A local copy of the reset flop at each
port group, or dropping the AND where the port's own valid flop is already
reset synchronously, is the fix to make in the RTL. Hold was met at both
corners with 6,797 hold cells, and ``clk_axi`` was within 2.7 ps of
``clk_core`` at both corners. The clock tree had 24 ps of skew over 11,223
sinks.

The floorplan script now applies the same rule: every register file moves by
less than one track period, west pin edges west to 0.090 and east pin edges
east to 0.140 modulo 0.144 um, and the floorplan check holds every pin edge
to its offset. The committed floorplan has passed placement and that check
(run 21, the CI run of commit 1181433, with the core clock missed by 34.8 ps
on 11 ends at global placement against 15.3 ps before the move) but has not
yet been routed.

Run 18, a timing-only sign-off run on run 11's unclean layout, showed the
same port outputs and a raw-reset path through a bypass mux that an earlier
version of the reset bypass repair had not followed through an inverter; the
repair now follows buffers and inverters.
